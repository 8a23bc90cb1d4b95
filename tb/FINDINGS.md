# Bench findings

## Egress packet offered during rst_core_n (fixed)

Run `reset_core` (every seed), both simulators. Fixed in the RTL by the change
"Egress buffer starts a packet only on an empty port buffer and never during a
reset", after which the run passes for seeds 1 to 8.

| item | value |
| --- | --- |
| reset | `rst_core_n` low from 84,529.28 ns to 84,559.28 ns (falling edge before clk_core cycle 12000) |
| at the assertion | the MAC has taken words 0 and 1 of a context read response `52000009`, `mac_out_valid` high |
| 84,543.33 ns | word 2 of that response is taken, so the packet is finished inside the pulse |
| 84,553.33 ns (cycle 12003) | `mac_out_valid` = 1 with `mac_out_data` = `52000009`, the header of the next response |
| expected | `mac_out_valid` = 0 until the release, because "during rst_core_n alone, mac_out_valid is high only while the egress buffer sends the whole packet that it held when the reset began" (interface, Resets) |

The egress buffer held the first response when the reset began and sent it.
The second response was produced before the reset too. Sending it after the
release would pass, because the bench does not compare egress packets for 100
cycles after a core reset. Offering it while `rst_core_n` is still low does
not.

To reproduce: `build/bench/obj/bsync_tb +test=reset_core +trace`.

## Open questions on the specification

* Interface, Resets now says that the egress buffer sends the whole packet
  that it held when `rst_core_n` began. The bench allows exactly one packet
  under the pulse and leaves egress packets uncompared for 100 clk_core
  cycles after the release, in case the MAC takes that packet late.
* Interface, Resets: "The first cycle after the release accepts a transfer" is
  read as a ready sampled high at the third rising edge of the port's clock
  after its reset pin rises. Where the release must first cross from
  clk_core (`mac_in_ready` after `rst_core_n`), the bench allows five
  clk_fab edges: two clk_core edges and two clk_fab synchronizer edges plus
  the first cycle. The design gives 3 and 4 edges.

## Ready follows a scan-test reset release without a clock edge (open)

Run `reset_both`, seed 1, Verilator. The second pulse of both resets, at
clk_core cycle 24000, holds `test_mode` high with both clocks stopped.

| item | value |
| --- | --- |
| assertion | 169,036.76 ns, both reset pins low, clocks stopped |
| release | 169,066.76 ns, both reset pins high, clocks still stopped |
| seen at 169,066.76 ns | `eq_wb_ready` and `mac_in_ready` rise from 0 to 1 |
| interface | "ready is a register output" (Interface, top), and valid and ready change only on a clock edge in functional mode |

With `test_mode` high the synchronizers are bypassed, so the release reaches
the logic asynchronously. A register output would keep its reset value until
the next clock edge. Both ready outputs rise at the release itself, so they
depend on the reset through logic. The bench accepts a move at the release of
a scan-test pulse, because the specification says nothing about ready timing
in scan test mode. In functional mode the release comes from a synchronizer
flop, and the bench's edge check holds as before.

To reproduce: `build/bench/obj/bsync_tb +test=reset_both +trace` with the
release exception removed from the output edge monitors.
