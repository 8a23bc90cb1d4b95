Matched filter tap count
========================

The plan leaves the matched filter between 16 and 48 taps and asks for the
count that comes nearest the estimate of about 31,000 placed standard cells.
We synthesized the whole block at four tap counts from the RTL at commit
cf84f46, with the project's synthesis script and the parameter set at the read
of the RTL (three threads each, scratch folders outside the repository). Cells
include buffers and ties.

====  ==========  =========  ====================  ==========================
taps  cells       registers  cell area (um2)       estimated slack at 7.04 ns
====  ==========  =========  ====================  ==========================
16    54,704      6,980      800,668               -0.31 ns
24    57,181      7,228      834,360               -0.23 ns
32    59,646      7,476      872,486               -0.31 ns
48    63,445      7,977      930,841               -0.61 ns
====  ==========  =========  ====================  ==========================

Cell area is the synthesized standard-cell area, macros excluded. The slack
estimates are the synthesis tool's, before placement, and all four reach
placement within the target.

No tap count comes near 31,000 cells. The sample path at full precision
(a 66-bit detector compare, three moving sums, two pipelined CORDICs), the
seven-thousand-odd registers of its pipelines, and the two 16-word
clock-domain FIFOs in flops already take about 50,000 cells. Each group of
eight taps costs about 2,500 cells.

16 taps were tried first. At L = 16 a 16-tap filter spans one preamble half,
which is identical to the other half, so the end of the first half matches
as well as the true peak. The ``lchange`` case then confirmed a burst 16
samples early (timing 151, expected 167) and the case generator refused it.
With 24 taps the first half's end matches on at most 16 of 24 taps. We
therefore build 24 taps, the smallest multiple of the eight-tap group that is
longer than one half at L = 16. All twelve bench runs pass at 24 taps.

The placed run at 24 taps is r07.
