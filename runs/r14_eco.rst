r14: the missed-burst counter as a functional ECO
=================================================

Release 1.1 adds MISSED_BURSTS to the signed-off 1.0 layout. This run built
the 1.0 layout on a new machine (setup +0.549 ns and hold +0.041 ns in the
flow's own view of its final database), synthesized
the patched RTL and the patch, ran the ECO stage (``make eco-layout``) and
then the whole sign-off on the ECO configuration, in the working tree of
commit ``20690bd`` with the goals of ``fa33606``. The ECO's DEF did not change
in any later commit of this run's work: every rerun gave the same file.

Plan against the script
-----------------------

The plan is in the specification (Release 1.1: missed-burst counter).

=====================================  ============================  ==========================================
item                                   plan                          ECO stage
=====================================  ============================  ==========================================
cells added                            86, no repair cell            86 (16 scan flops, 16 a21o, 54 others)
1.0 cells moved, resized, removed      0                             0; 176 fill cells taken out for room,
                                                                     63,489 put back, the gaps refilled
new cells stand                        between burst control's       x 1,164 to 1,433 um, y 537 to 677 um
                                       report and cfg_rdata
clock leaves                           about 13, room under 8        13 leaves, 7 or 8 sinks each after; no
                                                                     new leaf buffer
reset and scan enable nets             nearest with room             7 core reset nets, 10 scan enable nets
scan chain                             nearest clk_core chain        chain 4, ahead of
                                                                     ``u_report.report_drops[0]``: 925 to 941
nets with a new pin                    156                           156
nets rerouted (sign-off)               at most 195                   175
repair of the new logic                none                          none: setup +0.794 ns and hold +0.170 ns
                                                                     before routing, over margins of 0.05
=====================================  ============================  ==========================================

The router rerouted 19 nets beside the 156 that the stage unrouted. The
picture ``runs/bsync_eco.png`` (``make eco-picture``) shows the region
without wires and fill: the counter flops in green, the other new cells in
yellow. The flops lie in a band between the report registers and the read
register, and the read decode stands beside the parser's registers.

Sign-off
--------

``signoff run signoff/bsync_eco.toml -j 8`` (28 minutes)::

    PASS  equiv        6 of 6 items passed, 161 s
    PASS  frozen       5 of 5 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 1140 s
            note: not a full proof: 445 of 23821 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bsync-eco: run once with --record, and commit it
    SIGNOFF FAIL bsync-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed. The record has no row for the new configuration
until a run with ``--record`` writes it (r15).

======================  ==========  ==========
frozen figure           goal        r14
======================  ==========  ==========
cells_added             at most 86  86
cells_moved             0           0
cells_removed           0           0
cells_resized           0           0
nets_rerouted           at most 195 175
======================  ==========  ==========

The frozen check compares no fill cell, so the 176 fill cells that made room
are not counted. A first configuration named one of them under
``frozen.except``, and the check failed on it: "frozen.except names that
match no change". No decap or logic cell was taken out, so nothing is
excepted.

Timing of the changed paths
---------------------------

``reports/eco_changed_paths.rpt`` of the ECO stage, flow's extraction, both
corners:

============================================  ===========  ===========
paths                                         1.0          1.1
============================================  ===========  ===========
into ``cfg_rdata[15:0]``, setup               +1.22 ns     +0.89 ns
into ``cfg_rdata[31:16]``, setup              +1.39 ns     +1.36 ns
into ``cfg_rdata``, hold                      +0.26 ns     +0.27 ns
into the counter flops, setup                              +1.68 ns
through the new cells, hold (scan links)                   +0.17 ns
============================================  ===========  ===========

Sign-off's figures of the whole block did not move: setup +0.674 ns at the
slow corner, hold +0.178, +0.117 and +0.057 ns (slow, typical, fast), shift
setup +26.5 ns, clk_core skew 0.140 ns, static drop 0.27% on ``VSS``. Power
rose from 93.9 to 94.0 mW.

The project's checks on the 1.1 layout (``make eco-checks``) passed: the
final checks at three corners (loops +0.742 ns for the NCO phase, +0.733 ns
for the worst moving sum, largest clock fanout 8), the floorplan check, the
test of the final checks, the scan shift through all eight chains (7,311
flops) with the cut copy failing, and the four-state reset check on the
patched RTL. ``make eco-equiv`` proved the ECO netlist equal to the patched
RTL's synthesis register by register in 2 s, and ``make test-eco-equiv``
found a copy with bit 3 of the count read into bit 4 not equivalent.

What failed on the way
----------------------

* The first stage looked up the 1.0 D net of ``cfg_rdata[i]`` after it had
  already moved the D pin to its new net, so each a21o read its own output:
  the timer reported 16 loops of gates. All 1.0 nets are now looked up before
  any pin moves.
* The scan enable net at the port has no driving cell, which stopped the
  search for nets with room. Nets driven by a port are now skipped.
* The fill put into the gaps took the names of the fill taken out, so 27
  fill cells read as 1.0 cells resized. New fill now has its own prefix.
* The first equivalence job kept the 1.0 flow's mode, with registers free.
  It proved the ECO netlist, but the broken copy ended undecided after 11
  minutes. With registers paired by name the proof takes 2 s and the broken
  copy is found different in 1.5 s.
* ``make eco-checks`` first ran the 1.0 targets in the ECO folder, and the
  clock report's own make call rebuilt the whole 1.0 flow there, overwriting
  the ECO layout (after this sign-off had read it). The ECO folder now has no
  1.0 stage rule.
* A run with the repair margins forced to 1.2 ns setup and 0.25 ns hold
  showed the repair step at work: it added 22 hold buffers on new nets only,
  moved no 1.0 cell, and then failed as it must on a setup margin that
  paths into 1.0 registers cannot reach.

Not checked here: the kit's extra DRC rules and the stricter antenna deck on
the 1.1 GDS.

Record run r15
--------------

With the working tree at commit ``2649f16``, ``signoff run
signoff/bsync_eco.toml --record -j 8`` (24 minutes, the kit's extra DRC
rules included) gave ``SIGNOFF PASS bsync-eco: 30 passed; not applicable:
rebuilt, levels, faults, record`` and wrote the 17 figures of the ECO
configuration into ``runs/signoff.csv``. The figures equal r14's: setup
+0.674 ns, hold +0.057 ns, power 94.03 mW, 55,522 synthesized cells. The rtl
check again left 445 of 23,821 points to random cycles.
