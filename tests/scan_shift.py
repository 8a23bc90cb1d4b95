#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
CORE_CHAINS = 7
EXTRA_SHIFTS = 200
PERIOD_NS = 40

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist")

# Liberty gives the clock gate no function, only its class.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class ScanError(Exception):
    pass


# NETLIST

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Instances of the top as (cell, name, {pin: net}), and the assigns."""
    text = Path(path).read_text()
    start = text.find("module bsync")
    if start < 0:
        raise ScanError("%s: no module bsync" % path)
    body = text[start:text.find("endmodule", start)]
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3))}
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances, aliases


# Single-input cells that the flow may put on a chain link: hop and hold
# buffers, delay cells and inverters. At 6.25 ns a heavily loaded Q can
# reach its next flop through seven inverters of a repair tree.
LINK_CELLS = (("sg13g2_buf_", "X", 0), ("sg13g2_dlygate", "X", 0), ("sg13g2_inv_", "Y", 1))
LINK_DEPTH = 12


def scan_loads(instances):
    loads = {}
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_sdf"):
            loads.setdefault(pins.get("SCD"), []).append(("flop", name, pins.get("Q"), 0))
            continue
        for prefix, output, inverts in LINK_CELLS:
            if cell.startswith(prefix) and "A" in pins and output in pins:
                loads.setdefault(pins["A"], []).append(("link", name, pins[output], inverts))
    return loads


def next_stop(loads, net, end):
    """The scan flop, or the chain end, that a net reaches through link
    cells, with the inversions on the way. Functional loads die out."""
    found = set()
    frontier = [(net, 0)]
    for _ in range(LINK_DEPTH):
        following = []
        for here, parity in frontier:
            if here == end:
                found.add(("end", None, end, parity))
            for kind, name, output, inverts in loads.get(here, []):
                if kind == "flop":
                    found.add((kind, name, output, parity))
                else:
                    following.append((output, parity ^ inverts))
        frontier = following
    return found


def trace_chains(instances, aliases):
    """Follow each chain from scan_in[k] through SCD and Q to the net that
    scan_out[k] follows. Returns the flop count and the inversion of each."""
    loads = scan_loads(instances)
    lengths = []
    parities = []
    for chain in range(CHAINS):
        end = aliases.get("scan_out[%d]" % chain, "scan_out[%d]" % chain)
        net = "scan_in[%d]" % chain
        flops = 0
        parity = 0
        seen = set()
        while True:
            stops = next_stop(loads, net, end)
            if len(stops) != 1:
                raise ScanError("chain %d: net %s reaches %d scan inputs after %d flops" % (chain, net, len(stops), flops))
            kind, name, net, inverts = stops.pop()
            parity ^= inverts
            if kind == "end":
                break
            if name in seen:
                raise ScanError("chain %d loops at %s" % (chain, name))
            seen.add(name)
            flops += 1
        lengths.append(flops)
        parities.append(parity)
    return lengths, parities


def cut_link(netlist, out, chain_net):
    """A copy of the netlist in which the flop fed by chain_net takes 0 on SCD."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"\.SCD\(\s*\\?%s\s*\)" % re.escape(chain_net))
    text, count = pattern.subn(".SCD(1'b0)", text, count=1)
    if count != 1:
        raise ScanError("no SCD pin on net %s" % chain_net)
    Path(out).write_text(text)


def middle_link(instances, chain):
    """The net between two flops half way along a chain."""
    loads = scan_loads(instances)
    scan_data = {name: pins.get("SCD") for cell, name, pins in instances if cell.startswith("sg13g2_sdf")}
    net = "scan_in[%d]" % chain
    order = []
    while True:
        stops = [stop for stop in next_stop(loads, net, None) if stop[0] == "flop"]
        if len(stops) != 1:
            break
        flop = stops[0][1]
        order.append(scan_data[flop])
        net = stops[0][2]
    return order[len(order) // 2]


# SIMULATION

def models(folder):
    cells = folder / "cells.v"
    script = ["read_liberty -ignore_miss_func %s" % CELL_LIBERTY]
    for macro in MACROS:
        script.append("read_liberty -lib %s" % (KIT / "sg13g2_sram" / "lib" / ("%s_typ_1p20V_25C.lib" % macro)))
    macros = folder / "macros.v"
    script.append("write_verilog -noattr %s" % cells)
    script.append("write_verilog -noattr -blackboxes %s" % macros)
    subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.PIPE)
    with cells.open("a") as handle:
        handle.write(macros.read_text())
        handle.write(CLOCK_GATE_MODEL)
    return cells


def bench(folder, lengths, parities):
    shifts = max(lengths) + EXTRA_SHIFTS
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int SHIFTS = %(shifts)d;
  localparam int LENGTH [0:%(last)d] = '{%(lengths)s};
  localparam bit INVERTED [0:%(last)d] = '{%(parities)s};

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] state [0:%(last)d];
  logic sent [0:%(last)d][0:SHIFTS];
  int shift = 0;
  int errors [0:%(last)d];
  int checked [0:%(last)d];

  bsync dut (
    .clk_core(clk), .clk_fab(clk), .rst_core_n(1'b1), .rst_fab_n(1'b1),
    .dec_valid(1'b0), .dec_i(10'd0), .dec_q(10'd0),
    .eq_seed_ready(1'b0), .eq_wb_valid(1'b0), .eq_wb_addr(10'd0), .eq_wb_data(32'd0),
    .mac_in_valid(1'b0), .mac_in_data(32'd0), .mac_out_ready(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .fft_valid(), .fft_i(), .fft_q(), .fft_sof(), .fft_timing(), .fft_tag(),
    .eq_seed_valid(), .eq_seed_data(), .eq_seed_beat(), .eq_seed_tag(), .eq_wb_ready(),
    .mac_in_ready(), .mac_out_valid(), .mac_out_data()
  );

  function automatic logic [31:0] next(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  always #(%(half)d) clk = ~clk;

  // new bits on the falling edge, outputs read before the next one
  always @(negedge clk) begin
    for (int k = 0; k < %(chains)d; k++) begin
      if (shift >= LENGTH[k]) begin
        checked[k]++;
        if (scan_out[k] !== (sent[k][shift - LENGTH[k]] ^ INVERTED[k]))
          errors[k]++;
      end
      state[k] = next(state[k]);
      sent[k][shift] = state[k][0];
      scan_in[k] = state[k][0];
    end
    shift++;
    if (shift > SHIFTS) begin
      for (int k = 0; k < %(chains)d; k++)
        $display("chain %%0d: %%0d flops, %%0d bits checked, %%0d wrong", k, LENGTH[k], checked[k], errors[k]);
      $finish;
    end
  end

  initial
    for (int k = 0; k < %(chains)d; k++) begin
      state[k] = 32'h1234_5678 + 32'h0101_0101 * k;
      errors[k] = 0;
      checked[k] = 0;
    end
endmodule
""" % {"shifts": shifts, "last": CHAINS - 1, "lengths": ", ".join(str(n) for n in lengths),
       "parities": ", ".join(str(n) for n in parities),
       "half": PERIOD_NS // 2, "chains": CHAINS}
    path = folder / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def simulate(netlist, lengths, parities, folder):
    folder.mkdir(parents=True, exist_ok=True)
    cells = models(folder)
    tb = bench(folder, lengths, parities)
    build = folder / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--build-jobs", "4",
               "-Mdir", str(build), "-o", "scan_shift", str(cells), str(netlist), str(tb)]
    with (folder / "build.log").open("w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise ScanError("Verilator build failed, see %s" % (folder / "build.log"))
    run = subprocess.run([str(build / "scan_shift")], capture_output=True, text=True, timeout=600)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    results = re.findall(r"chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) wrong", run.stdout)
    if len(results) != CHAINS:
        raise ScanError("simulation ended without a result for every chain, see %s" % (folder / "run.log"))
    return [(int(chain), int(flops), int(checked), int(wrong)) for chain, flops, checked, wrong in results]


def check(netlist, folder, lengths, parities):
    results = simulate(netlist, lengths, parities, folder)
    failed = []
    for chain, flops, checked, wrong in results:
        clock = "clk_core" if chain < CORE_CHAINS else "clk_fab"
        print("  chain %d on %s: %4d flops, %d bits through, %d wrong" % (chain, clock, flops, checked, wrong))
        if wrong or checked < EXTRA_SHIFTS:
            failed.append(chain)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/flow/7_scan_stitch.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--cut-chain", type=int, default=3, help="chain cut in the failing copy")
    arguments = parser.parse_args()
    started = time.time()

    try:
        if not arguments.netlist.exists():
            raise ScanError("no netlist %s" % arguments.netlist)
        instances, aliases = read_netlist(arguments.netlist)
        lengths, parities = trace_chains(instances, aliases)
        # Spare flops stand off the chains, their scan enable on the island's
        # tie, until a metal-only change uses them and joins them to a chain.
        flops = {name: pins for cell, name, pins in instances if cell.startswith("sg13g2_sdf")}
        idle = sum(1 for name, pins in flops.items()
                   if name.startswith("spare_") and re.fullmatch(r"spare_\w+_(hi|lo)", net_name(pins.get("SCE", ""))))
        spares = sum(1 for name in flops if name.startswith("spare_"))
        total = len(flops) - idle
        print("scan_shift: %s, %d scan flops (%d of them spare flops in use) and %d idle spare flops, chains %s, "
              "inverted %s" % (arguments.netlist, total, spares - idle, idle, lengths, parities))
        if sum(lengths) != total:
            raise ScanError("chains hold %d of the %d scan flops" % (sum(lengths), total))

        print("scan_shift: whole netlist, test_mode and scan_en high, both clocks at %d ns" % PERIOD_NS)
        failed = check(arguments.netlist, arguments.out / "whole", lengths, parities)
        if failed:
            raise ScanError("pattern broken on chains %s" % failed)

        # One link cut half way along a chain must show in that chain alone.
        cut = arguments.out / "cut" / "bsync_cut.v"
        cut.parent.mkdir(parents=True, exist_ok=True)
        link = middle_link(instances, arguments.cut_chain)
        cut_link(arguments.netlist, cut, link)
        print("scan_shift: copy with chain %d cut at net %s" % (arguments.cut_chain, link))
        failed = check(cut, arguments.out / "cut", lengths, parities)
        if failed != [arguments.cut_chain]:
            raise ScanError("the cut copy fails on chains %s, expected [%d]" % (failed, arguments.cut_chain))
    except (ScanError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print("scan_shift: FAIL: %s" % error)
        return 1

    print("scan_shift: PASS, the cut copy failed on chain %d as it must (%.0f s)"
          % (arguments.cut_chain, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
