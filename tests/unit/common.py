import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit")
sys.path.insert(0, os.path.join(ROOT, "model"))

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
KIT_MODELS = [
    os.path.join(SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]
STAND_INS = [os.path.join(ROOT, "tests", "unit", "models", "sg13g2_slgcp_1.sv")]


def rtl(*names):
    return [os.path.join(ROOT, "rtl", name + ".sv") for name in names]


def write_hex(path, words, width):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & ((1 << width) - 1)))


def simulate(top, sources, defines=(), params=None):
    os.makedirs(BUILD, exist_ok=True)
    out = os.path.join(BUILD, top + "".join("_%s%s" % item for item in (params or {}).items()))
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", top, "--Mdir", out, "-o", top]
    command += ["-D" + item for item in defines]
    command += ["-G%s=%s" % item for item in (params or {}).items()]
    command += sources
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(out, top)], cwd=ROOT, check=True,
                            stdout=subprocess.PIPE, text=True)
    return result.stdout.splitlines()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Checker:
    def __init__(self, name):
        self.name = name
        self.errors = 0
        self.checks = 0

    def equal(self, what, got, expected):
        self.checks += 1
        if got != expected:
            self.errors += 1
            if self.errors <= 10:
                print("%s: %s: got %s, expected %s" % (self.name, what, got, expected))

    def finish(self):
        print("%s: %d checks, %d errors" % (self.name, self.checks, self.errors))
        return self.errors == 0
