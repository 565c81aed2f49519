Synthesis runs S1 to S3
=======================

S1 was the first synthesis of the whole design at ten lanes (commit b5c9d40),
with Yosys's Sklansky adder map and ABC's default script at a 1,000 ps target.
S2 (commit 9bd5ac7) followed the unit timing studies, with the Kogge-Stone map
and a delay-oriented ABC script (``flow/abc_speed.abc``), and after the
Jacobian was rescheduled onto nine multipliers and the reciprocal deepened to
four stages.

Cause and fix
-------------

Mapped unit by unit at SS before placement, S1's settings turned the prefix
adders back into ripple chains. A bare 56-bit register-to-register add came
out at 1,463 ps and the lane loop at 1,177 ps, against 577 ps for the same
lane with the delay-oriented script. The script costs about 30% more cells in
the arithmetic units, which the Jacobian's rescheduling (30,922 to 19,573
cells in the unit study) partly paid back.

========================  ==========  ==========
Unit                      S1 cells    S2 cells
========================  ==========  ==========
10 lanes                  20,661      31,653
jacobian                  27,545      24,090
warp (with reciprocal)    18,703      21,028
residual_weight           13,492      18,052
pass_sequencer            11,203      12,768
sample                    10,365      11,263
register_ring             4,408       4,773
band_writer               3,053       3,478
target_store              2,292       2,292
stream_input              901         1,089
all                       112,657     130,520
========================  ==========  ==========

S2 has 15,407 flip-flops (12 of them in synchronizers), 67 clock gates and
the eight macros. Its standard-cell area is 16,290 um2 (Yosys ``stat``,
macros apart), so 52% utilization gives a core of 468.7 x 113.9 um and a die
of 473.0 x 118.3 um.

Lane count
----------

The specification asks for the lane count within 7 to 14 that comes nearest
52,000 cells. Every count in that range is well above it: at seven lanes S2
would still hold about 120,000 cells. The throughput limit of 6.3 cycles a
pixel needs at most three sums a lane, which is ten lanes or more (seven to
nine lanes take eight cycles a pixel, 8.06 measured at seven). Ten lanes is
therefore the count that meets the throughput limit with the fewest cells, and
the design stays at ten.

What is open
------------

The block is 2.5 times the planned cell count. The datapath units carry most
of it: the Jacobian, the warp and the residual unit hold their pixel's fields
for the whole slot, and their Booth multipliers are mapped to plain gates.
This stays an open item of the trial netlist. S2's logic cells are within the
1.5 x 104,000 that the size check allows, but above the 104,000 that the
specification's limits file states as its ceiling.

S3: own ABC script, registered lane read-out
--------------------------------------------

S3 (commit 02b93a2) replaces the delay script of S2, which followed a
published ABC script closely, with a short script of our own
(``flow/abc_delay.abc``). It computes structural choices once (``&dch -f``)
and maps for delay at the clock period (``&nf -p -D 1000``), then sizes and
buffers. It leaves out the rewriting passes of ABC's default script, which
rebuild the prefix adders as ripple chains. The same commit registers each
lane's read-out and reads the sample unit's row base from a table.

We timed the mapped netlists at SS without wires, with the functional
constraints (OpenSTA, ideal clocks):

=====================================  ============  ============  ============
Netlist                                Cells         Setup WNS     Setup TNS
=====================================  ============  ============  ============
S2 (published script)                  130,520       -52.3 ps      -0.09 ns
own script, RTL of S2                  110,716       -144.4 ps     -1.15 ns
ABC default script at -D 1000          108,178       -138.1 ps     -1.26 ns
S3 (own script, new RTL)               112,598       +96.9 ps      0
=====================================  ============  ============  ============

With either of the lighter scripts the worst paths ran from the sequencer's
``level`` register into ``u_sample.early.row_word``: 29 cells, most of them
the remainders by 13 and 26 and the products by 30 and 15 of the row base.
As a table of four levels by 128 half rows, the row base is a 7-input
function a bit behind a level select. The worst S3 path is now the
``tgt_tready`` output (+96.9 ps), then the stream input's counters.

S3 has 112,598 cells, 15,968 flip-flops (561 more than S2: 56 read-out
flops in each lane and the sequencer's read wait) and 15,261 um2 of cell area
without the macros. At 52% utilization the die is 461.16 x 115.29 um, with a
core of 456.84 x 110.97 um. The cell count is 2.2 times the planned 52,000
and above the 104,000 of the limits file's ceiling comment, though within
the 1.5 x 104,000 that the size check allows.

S4: the frozen RTL at seven lanes
---------------------------------

S4 synthesizes the frozen RTL (commit 02b93a2) with the flow of commit
247a75b at ``LANES=7``, in a build folder of its own
(``make floorplan LANES=7 BUILD=build/lanes7``), to settle whether a lower
lane count brings the block nearer the planned size. The floorplan of that
commit still sized the die from the synthesized area at 52% utilization.

=================================  ===========  ===========
Figure                             S3 (10)      S4 (7)
=================================  ===========  ===========
Cells (all units)                  112,598      107,245
Cells in one lane                  about 2,830  2,723 to 2,903
Flip-flops                         15,968       15,435
Cell area, macros apart            15,161 um2   14,558 um2
Die at 52% utilization             461.16 x     455.76 x
                                   115.29 um    113.94 um
Cycles a pixel                     6.07         8.07
=================================  ===========  ===========

Seven lanes save 4.8% of the cells and 2.3% of the die, at eight cycles a
pixel, which the throughput limit of 6.3 rejects. The units outside the lanes
hold about 87,000 cells (the Jacobian 18,525, the warp 19,713, the residual
and weight 14,678, the sequencer 11,914 and the sample unit 11,715 in S4), 1.7
times the planned 52,000 on their own, so no lane count from 7 to 14 comes
near the plan. Ten lanes stays, as the count nearest the planned size that
meets the throughput limit, and the block plan now gives the measured 112,598
cells as the planned size. The cycles a pixel are the bench's figures from
the Other lane counts section of the testbench notes.
