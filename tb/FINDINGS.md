# Bench findings

## Egress packet offered during rst_core_n

Run `reset_core` (every seed), both simulators.

| item | value |
| --- | --- |
| reset | `rst_core_n` low from 84,529.28 ns to 84,559.28 ns (falling edge before clk_core cycle 12000) |
| at the assertion | the MAC has taken words 0 and 1 of a context read response `52000009`, `mac_out_valid` high |
| 84,543.33 ns | word 2 of that response is taken, so the packet is finished inside the pulse |
| 84,553.33 ns (cycle 12003) | `mac_out_valid` = 1 with `mac_out_data` = `52000009`, the header of the next response |
| expected | `mac_out_valid` = 0 until the release, because "mac_out_valid stays high during rst_core_n only while the egress buffer finishes a packet" (interface, Resets) |

The second response was produced before the reset and was held whole in the
clk_fab egress buffer. Sending it after the release is allowed, because only
`rst_fab_n` clears that buffer, and the bench does not compare egress packets
for 100 cycles after a core reset. Offering it while `rst_core_n` is still low
is not.

To reproduce: `build/bench/obj/bsync_tb +test=reset_core +trace`.

## Open questions on the specification

* Interface, Resets: a packet held whole in the egress buffer but not yet
  offered when `rst_core_n` is asserted is neither "in the FIFOs" nor
  "started". The design sends it after the release. The bench accepts that
  and leaves egress packets uncompared for 100 clk_core cycles after the
  release of a core reset.
* Interface, Resets: "The first cycle after the release accepts a transfer" is
  read as a ready sampled high at the third rising edge of the port's clock
  after its reset pin rises. Where the release must first cross from
  clk_core (`mac_in_ready` after `rst_core_n`), the bench allows five
  clk_fab edges: two clk_core edges and two clk_fab synchronizer edges plus
  the first cycle. The design gives 3 and 4 edges.
