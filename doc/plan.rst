rgbd_odometry implementation plan
=================================

``rgbd_odometry`` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. For every frame of the 60 fps VGA depth camera it aligns the reference
frame to the active keyframe, coarse to fine over four pyramid levels, and
hands the pose solver the normal equations of each iteration. The solver
answers with the next pose. The block is one flat ASAP7 macro at 1.0 GHz with
112,598 standard cells at synthesis and eight ``fakeram_256x128`` macros,
placed between the depth ISP (south) and the pose solver (north).

The requirements planned about 52,000 cells. The frozen RTL measures 112,598
at ten lanes (run S3) and 107,245 at seven (run S4), because the units outside
the lanes hold about 87,000 cells on their own, 1.7 times the plan. No lane
count from 7 to 14 comes near 52,000, and only ten or more meet the throughput
limit of 6.3 cycles a pixel, so ten lanes stays and the planned size is the
measured 112,598 cells.

The ports, protocols and registers are specified in the interface document
(Interface of rgbd_odometry), and the datapath arithmetic to the bit in its
companion (Arithmetic). This document covers the structure, timing, floorplan,
clocking and power, and derives the main sizes and margins.

Function
--------

An alignment runs the levels L3 (40 x 30), L2 (80 x 60), L1 (160 x 120) and
L0 (320 x 240) in that order, each for the number of iterations that the ring
sets (up to eight). An iteration is two passes over the reference pixels under
the current pose.

* The scale pass warps, samples and weighs each pixel and accumulates the
  weighted squared residuals. At its end the intensity and depth scales of the
  bivariate t-distribution (five degrees of freedom) become the weighted means
  of the squared residuals, floored at minimum values.
* The accumulate pass repeats the warp and sample with the new scales, forms
  the intensity and depth Jacobian rows, weighs them, and sums the 21 terms of
  the normal matrix H, the six terms of the right-hand side b and the weighted
  error in 56-bit registers.

A pixel is invalid, and adds nothing, when its depth is 0, when Z' is below
the minimum depth (tested before the reciprocal), when its 2 x 2 target cell
leaves the image or the band, or when any of the four target depths is 0.

Units and pipeline
------------------

=========================  =======================  ==============================================
Unit                       Module                   Work
=========================  =======================  ==============================================
stream input               ``stream_input``         splits reference beats into pixels with (u, v)
band writer                ``band_writer``          writes target beats into the store
target store               ``target_store``         four banks of two ``target_sram``
warp                       ``warp``                 back-projection, pose, 1/Z', projection
reciprocal                 ``reciprocal``           table and Newton-Raphson step (warp, weight)
sample                     ``sample``               bank reads, bilinear values, in-cell gradients
residual and weight        ``residual_weight``      residuals, t-distribution weight, scale terms
Jacobian                   ``jacobian``             intensity and depth rows, weighted rows
normal-equation lanes      ``normal_lane`` x LANES  multiply-accumulate into the 28 sums
pass sequencer             ``pass_sequencer``       levels, passes, scales, pose in, sums out
register ring              ``register_ring``        settings, commit, status on ``ring_clk``
=========================  =======================  ==============================================

The wrappers ``target_sram`` (one ``fakeram_256x128``), ``clock_gate``
(``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``), ``sync_2ff`` and
``reset_sync`` hold every kit cell and every synchronizer of the RTL.

A pixel enters the pipeline every ``SLOT = 2*ceil(28/LANES)`` cycles at most,
six at ten lanes. Each unit has a fixed latency, a valid bit travels with the
data, and nothing stalls inside a pass. A unit may therefore share its
multipliers over the cycles of a slot. A reference beat that arrives late only
leaves empty slots.

Lanes
~~~~~

Each lane owns ``K = ceil(28/LANES)`` of the 28 sums, lane i the sums K*i to
K*i+K-1, and has no registers for sums past 27. In the slot of a pixel the lane
adds entry 0's intensity product, then entry 0's depth product, then entry 1's
and so on, one product a cycle. The loop that the architecture fixes is:

    sum register, K:1 entry select, carry-save merge of the product, 56-bit
    carry-propagate add, sum register

in one cycle, because the intensity and depth rows of a pixel add into the
same sum on consecutive cycles. The 16 x 16 signed multiplier is pipelined
ahead of the loop and hands it the product as a carry-save pair. The lane's
clock gate is open only in accumulate passes and while the core reset is
asserted, so a reset reaches the sums in any pass.

============  =======  ==================  ==========  ============
LANES         K        cycles a pixel      pass L0     sum regs
============  =======  ==================  ==========  ============
7             4        8                   614,400     28
10            3        6                   460,800     30, 28 used
14            2        4                   307,200     28
============  =======  ==================  ==========  ============

Throughput
~~~~~~~~~~

At ten lanes a pass takes six cycles a pixel. Eight iterations at every level
take 2 x 8 x (1,200 + 4,800 + 19,200 + 76,800) x 6 = 9.79 M cycles, 9.8 ms of
the 16.7 ms frame. The per-pass overheads (pipeline drain, scale divide, sums
frame, pose, band preload) come to some hundred cycles a pass against 7,200 at
L3, so the design holds 6.3 cycles a pixel, the specification's limit, which
leaves 5% for overheads. The limit is 6.3 at every lane count, so that a design
that falls to eight cycles a pixel fails it, and only ten lanes or more meet
it. The testbench's sustained workload prints the figure
(``FIGURE pixel_cycles``: cycles from the first reference beat of its first
pass to the last sums beat of its last pass, over the reference pixels of all
its passes, with a solver that answers at once).

Target store
------------

The eight macros hold the current target level as four banks of 512 words of
128 bits, two macros a bank. Word address bit 8 picks the macro. The bank of a
pixel is {row bit 0, column group bit 0}, where a column group is four pixels,
so the 2 x 2 cell of a sample touches at most one group in each bank. A target
pixel is stored as 24 bits (intensity and depth), four groups pack into three
words at 32-bit offsets, and each stored row starts on a word. A sample reads
one or two words from each bank, in two of its slot's cycles at most.

===========  ==================  =========  =============  ============
Level        words a bank a row  rows held  rows a parity  words a bank
===========  ==================  =========  =============  ============
L3 40x30     4 (3.75)            all 30     15             60
L2 80x60     8 (7.5)             all 60     30             240
L1 160x120   15                  52         ring of 26     390
L0 320x240   30                  26         ring of 13     390
===========  ==================  =========  =============  ============

At L0 the band of reference row y holds target rows y-12 to y+12 (y-25 to y+25
at L1), and the store holds the band and the next row, 26 rows at L0 and 52 at
L1. Each parity's ring holds its rows of the band and the next row, so
target row y+13 is written into the slot of row y-13. The write waits until
the last pixel of reference row y-1 has done its reads, because pixels of row
y-1 are still in the pipeline when row y starts and may sample row y-13. The
band writer keeps one staging word a bank and writes whole words, as the
macros have no write mask, and only in cycles where the sample unit does not
read that bank. The band needs 13 rows at L0 (26 at L1) before the first pixel
of a pass, about 1,040 target beats, which is 0.2% of an L0 pass.

Each macro's clock passes its own clock gate, which opens only for that
macro's reads and writes. A read comes at most once in six cycles, so the
gated clock charges about a sixth of the 1.345 pJ a cycle that the macro's
Liberty gives for an ungated clock.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 ns) drives everything but the ring, and ``ring_clk`` (10 ns,
asynchronous) drives ``register_ring`` alone. Settings cross from the ring to
the core as a qualified crossing: the ring raises a commit request, which
reaches the core through ``sync_2ff``. Between alignments the core copies every
shadow register in one cycle and acknowledges. The shadow registers have no
reset and cannot be written while the request or the acknowledge is high, so
their values are stable whenever the core copies them, even across a ring
reset. Status crosses the other way by the same four-phase scheme, with a
holding register in the core domain.

Each reset is synchronized in its own domain by ``reset_sync``, which asserts
at once and releases after two edges, and the logic uses it synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The minimum reset
lengths (four cycles of the domain's clock) and what each reset clears are in
the interface document, section Resets.

The core clock tree starts from ``clk`` at the middle of the south edge and
runs as a trunk along the long axis, with branches to the lane groups, the
spine and the macro groups. The macro clock pins hang on the register tree
behind their clock gates, not on a tree of their own, so that the macros and
the registers that talk to them share insertion delay. Every clock gate is
sized up to ``ICGx4`` before the tree is built, since the wrapper's ``ICGx1``
gives a slow edge even at two loads, and a tree wire that still gives an edge
over 60 ps at SS gets a buffer halfway along.

``ring_clk`` enters on the west edge, but most of the ring's registers sit east
of the spine. The ring's input stage and reset synchronizer stand beside the
pin, at the end of the ring tree's longest branch, so the tree stage clocks
them from a branch of their own on the pin's net. A chain of delay buffers on
that branch brings them to the ring's mean arrival at SS, from which the
ring's port budgets count. Without it they were clocked 85 ps after the mean
on R2's tree and up to 188 ps after it at sign-off on R1.

Scan and threshold voltage
--------------------------

All flip-flops except the synchronizers are swapped to ``SDFHx*`` scan
flip-flops after the floorplan and stitched by placement after global
placement: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``, with no chain
mixing clocks. The scan ports are declared in the RTL with their outputs tied
low. Shift mode runs both clocks at 10 ns with ``scan_en`` high.

Synthesis maps to LVT. SLVT is used only where timing needs it and must stay at
or below 28% of the cells, which a project script counts in every run. The
lane loops are reported as their own path group (``lane_loop``) with the
worst slack at each corner and their Vt mix.

Floorplan
---------

The die is a 4:1 rectangle with its long edges north and south, fixed at
461.16 x 115.29 um (53,167 um2) for the frozen RTL. That is the outline that
52% utilization, counted as cells plus macros over the core, gave the
synthesized netlist (run S3), and the floorplan stage now takes it as a
constant instead of deriving it from each synthesis. The plan's estimate of about 7,200 um2 of cells and 11,236 um2
of macros gives a core of about 35,400 um2, roughly 376 x 94 um. The macros
are 16.72 x 84 um and stand upright only (R0 or MY), because their pins are M4
squares along one long side that only an M4 wire from that side reaches. Each
spans nearly the core's height, and only M6 crosses a macro east to west.

From west to east:

1. four macros of the banks with row bit 0 (banks 0 and 1),
2. lanes 0 to ceil(LANES/2)-1,
3. the spine: stream input, band writer, warp, sample, residual and weight,
   Jacobian, sequencer and the pose and sums ports,
4. the remaining lanes,
5. four macros of the banks with row bit 1 (banks 2 and 3).

In each group the two macros of a bank face each other (MY, then R0) across a
pin channel of about 10 um, where their read data are selected and registered
and the hold buffers of their inputs sit. At most about 560 wires then cross a
macro on M6, against about 850 free tracks. The streams enter the spine from
the south and the solver ports leave it to the north. The Jacobian rows are
registered once at the entry to each lane group. The ring and scan pins use
the edges beside the end macros.

The macros are 84 um tall, so each macro group leaves a strip of 25.6 um of
rows above it, about 9% of the core. Placements leave it almost empty but for
buffers, while the lanes and the spine
share the room between the macro groups in proportion to their synthesized
area. That gives them a local density of about 43% at the floorplan, because
the spine carries 1,024 read bits and 335 port pins and the scan swap, taps,
clock tree and repair add 10 to 15 points of density.

The strip stays empty by default. We tried two lanes of each side there
(``STRIP_LANES = 2``, runs P4 and G3 in the placement record): the spine's
density fell from 47.7% to 43.1% and global route still had no overflow, but
global placement then pulled the ring's input stage about 210 um away from
its pins on the west edge, and the clock tree's ring entry branch, which
clocks that stage from a short branch at the ring_clk pin, no longer found
it. The strip lanes come back once the input stage is held at its pins by a
fence.

Power
-----

M1 rails, M2 and M5/M6 straps over the cells and macros (the macro grids join
the macros' M4 stripes), and M8/M9 straps that are the block's supply pins.
Signals use M1 to M7. The static drop is taken at the functional workload's
power plus 3 mW on each macro, with the block fed from the chip's bumps on its
M9 straps, and must stay within 3% on each rail. We expected the worst drop
at the macro ends, where the macros draw 24 mW of the block's roughly 60 mW.
The map of run R8 (``runs/ir_drop.png``, ``make ir-map``) puts it in the
spine instead, in the south half of the die between the bump feeds, where the
datapath units are densest (VDD 9.89 mV at (182.0, 12.7) um, VSS 9.45 mV at
(181.6, 42.7) um).

Bump feed
~~~~~~~~~

The chip is a flip-chip die, and the block takes its supply from the bumps
straight above it, which land on its M9 straps. Copper-pillar bumps are made
at pitches from about 40 um to about 125 um, and solder bumps at 150 um and
more. At a 100 um pitch a block 118 um high would get two rows, with the bumps
of one rail 200 um apart along a row, so we take 50 um, near the fine end. It
is twice the 25 um pitch of the M9 straps, so every pad sits at the same place
relative to the straps under it. Each bump lands on a 16 um square pad.

The bumps stand on a 50 um square grid, and VDD and VSS alternate as on a
checkerboard, with VDD at the south-west bump. The rows are centred on the
die's height, one for every pad centre that lies on the die, and a pad over
the die's edge feeds only the strap length under it. Each column stands midway
between a VDD strap and a VSS strap 12.5 um apart, so a pad covers one strap
of each rail and is joined only to the one of its own rail. The
straps allow a column every 12.5 um, and of those phases we use the one that
puts the most bumps on the die, and then the one best centred on its width. A
bump feeds its rail's strap under the pad, along the pad's whole 16 um.

For the outline of run P3 (461.16 x 115.29 um) this gives 27 bumps:

=========================  ====================================================
Item                       Value
=========================  ====================================================
bump centres               (26.91 + 50 i, 7.645 + 50 j) um, i = 0 to 8, j = 0 to 2
rail                       VDD where i + j is even, VSS where it is odd
bumps on each rail         14 VDD, 13 VSS
strap fed by a VDD bump    x = 20.66 + 50 i um, 6.25 um west of the centre
strap fed by a VSS bump    x = 33.16 + 50 i um, 6.25 um east of the centre
=========================  ====================================================

For example, the VDD bump at (26.91, 7.645) feeds the VDD strap at x = 20.66 um
from the die's south edge to y = 15.645 um, and its VSS neighbour at
(76.91, 7.645) feeds the VSS strap at x = 83.16 um.

Sign-off takes these feed points as its power sources. ``make power-sources``
runs ``scripts/power_sources.tcl`` on the placed database, which finds the M9
strap of the right rail under every pad and writes points every 2 um along it
to ``signoff/power_sources.toml`` (116 points for VDD and 109 for VSS on P3). The sign-off
configuration includes that file. The script stops with an error when a pad
has no strap of its rail under it, for example after a change to the core
margin or the strap offsets, and the bump plan must then be revised with the
grid.

The specification's 3% is the block's own drop, from its pads to the cell
rails. The bumps, the package and any chip wiring above the pads come on top
of it, in the chip's budget.

We made an early estimate on the detailed placement of run P2 with OpenROAD's
analyzer (``analyze_power_grid``), these feed points as sources, every macro
at its Liberty power plus 3 mW, and the cells at the typical-corner power that
``report_power`` gives with default activity and placement parasitics. That
power is 502 mW (467 mW of cells, 11 mW of macros and the 24 mW added), about
7.6 times the 66 mW of the design review's estimate, because default activity
switches the datapath every cycle where the design takes a pixel every six
cycles. We did not scale it down.

======  ==========  ========  ================================================
Rail    Worst drop  Of 0.7 V  Place
======  ==========  ========  ================================================
VDD     236 mV      33.8%     (167.75, 112.59) um, warp, top edge of the spine
VSS     156 mV      22.3%     (179.25, 91.80) um, warp
======  ==========  ========  ================================================

The worst places are in the warp unit, not at the macro ends, because default
activity puts most of the power in the datapath. The analysis is linear, so
the same spread at 66 mW gives 4.4% on VDD and 2.9% on VSS. VDD would then
still be over the limit, and much of its drop is in the M8 straps, which carry
the current from the fed M9 straps to the others. In a trial grid on the same
placement, M8 straps of 2.0 um (the layer's widest) every 10 um, in place of
1.6 um every 20 um, brought both rails to about 2.2% at 66 mW. The grid now
doubles the M8 straps in the same way but keeps them at 1.6 um, every 10 um,
because 1.6 um is the M8 width that is known to pass the kit's DRC deck. These
figures are estimates on P2's outline, which had three rows of bumps wholly on
the die. The sign-off figure comes from the workload's activity on the routed
block.

Verification
------------

The reference model (``model/rgbd_model.py``) is written from the Arithmetic
document and gives the 28 totals, the scales and the valid count of every
iteration. Its generator (``tests/gen_cases.py``) writes the committed cases in
``tests/cases/`` from synthetic scenes with fixed seeds. The self-checking
testbench (``tb/rgbd_odometry_tb.sv``) is written from the specification
alone, reads only the committed expected values, and has the sustained
workload, band, invalid-pixel, saturation, scale-floor, back-pressure, ring and
reset runs that ``tb/README.rst`` lists. Sign-off is
``signoff run signoff/rgbd_odometry.toml`` with the modes ``func`` and
``shift`` at SS, TT and FF.
