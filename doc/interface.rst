Interface of rgbd_odometry
==========================

The engine has two clock domains. Everything but the register ring runs on
``clk`` (1.0 GHz). The register ring runs on ``ring_clk`` (100 MHz), which is
asynchronous to ``clk``. All stream and solver ports are sampled and driven on
the rising edge of ``clk``, and the ring ports on the rising edge of
``ring_clk``.

Ports
-----

=================  =====  =====  ===========  ==============================================
Port               Dir    Width  Clock        Function
=================  =====  =====  ===========  ==============================================
clk                in     1      .            core clock
rst_n              in     1      async        core reset, active low
ring_clk           in     1      .            register ring clock
ring_rst_n         in     1      async        ring reset, active low
ref_tdata          in     64     clk          reference pixels, two a beat
ref_tvalid         in     1      clk          reference beat valid
ref_tready         out    1      clk          reference beat accepted
ref_tlast          in     1      clk          last beat of a reference row
ref_tuser          in     1      clk          first beat of a reference pass
tgt_tdata          in     128    clk          target pixels, four a beat
tgt_tvalid         in     1      clk          target beat valid
tgt_tready         out    1      clk          target beat accepted
tgt_tlast          in     1      clk          last beat of a target row
tgt_tuser          in     1      clk          first beat of a target load
pose_data          in     64     clk          pose beat from the solver
pose_valid         in     1      clk          pose beat valid
pose_ready         out    1      clk          pose beat accepted
pose_last          in     1      clk          last beat of a pose
sums_data          out    64     clk          sums beat to the solver
sums_valid         out    1      clk          sums beat valid
sums_ready         in     1      clk          sums beat accepted
sums_last          out    1      clk          last beat of a sums frame
ring_in_data       in     16     ring_clk     ring word from the west neighbour
ring_in_valid      in     1      ring_clk     ring word valid
ring_out_data      out    16     ring_clk     ring word to the east neighbour
ring_out_valid     out    1      ring_clk     ring word valid
scan_en            in     1      .            scan shift enable (0 in functional mode)
scan_mode          in     1      .            scan test mode (0 in functional mode)
scan_in            in     9      .            scan chain inputs, chains 0 to 8
scan_out           out    9      .            scan chain outputs, tied low in the RTL
=================  =====  =====  ===========  ==============================================

All streams follow the AXI4-Stream handshake. A beat is transferred on a rising
edge of ``clk`` at which both valid and ready are high. A source must hold its
data, last and user bits stable from the cycle in which it raises valid until
the beat is transferred, and must not wait for ready before raising valid. The
engine never lowers ``sums_valid`` before the beat is taken. The engine's ready
outputs can rise and fall in any cycle, so the source must not assume that a
ready seen in one cycle stays high.

Pixel formats
-------------

A pixel occupies 32 bits on both input streams.

======  ==========================================================
Bits    Field
======  ==========================================================
7:0     intensity, unsigned
23:8    depth in units of 0.25 mm, unsigned, 0 means no depth
31:24   must be zero, ignored
======  ==========================================================

A reference beat holds pixel u = 2k in bits 31:0 and pixel u = 2k+1 in bits
63:32. A target beat holds the four pixels of column group g, pixel u = 4g+i
in bits 32i+31 to 32i.

Image sizes
-----------

The engine runs the levels from L3 down to L0. Each level has a fixed size.

=====  =======  ========  ============  ===========  ===============
Level  Width    Height    Ref. beats a  Tgt. beats   Target store
                          row           a row
=====  =======  ========  ============  ===========  ===============
L3     40       30        20            10           whole level
L2     80       60        40            20           whole level
L1     160      120       80            40           band of 51 rows
L0     320      240       160           80           band of 25 rows
=====  =======  ========  ============  ===========  ===============

Reference stream
----------------

For each pass the upstream sends the whole reference level, row by row from
v = 0, each row from u = 0. ``ref_tuser`` is high on the first beat of the pass
and ``ref_tlast`` on the last beat of each row. Each iteration has two passes
(scale, then accumulate), so a level of N iterations is sent 2N times.

The engine positions pixels by its own row and column counters. When a pass
starts, the engine drops reference beats until it sees a beat with
``ref_tuser`` high, and that beat is the first of the pass. This realigns the
stream after a core reset that cut a pass. From the first beat on, ``tuser`` and
``tlast`` are compared with the counters, and a beat where they disagree sets
the sticky ``frame_error`` status bit (a first beat with ``tlast`` high sets
it too). The beat is still used at the position
that the counters give.

``ref_tready`` is low outside a pass and whenever the input buffer is full. In a
pass the engine takes one beat every ``2*SLOT`` cycles on average, where
``SLOT = 2*ceil(28/LANES)`` is the number of cycles a pixel (six at ten lanes).
A beat that arrives late leaves empty pixel slots behind it, and nothing else
stalls.

Target stream
-------------

``tgt_tuser`` marks the first beat of a target load and ``tgt_tlast`` the last
beat of each row. A load is the whole target level, rows in order from 0.

* At L3 and L2 the target level is loaded once, before the first pass of the
  level, and held for all passes of the level.
* At L1 and L0 the target level is sent again for every pass, and each pass
  samples the rows of its own load. The engine holds a band of 51 rows (L1)
  or 25 rows (L0) around the reference row in process and the next row, 52
  or 26 rows in all, and takes the next target row only when its slot is
  free.

As on the reference stream, the engine drops target beats until one with
``tgt_tuser`` high when a load starts, and flags disagreeing ``tlast`` or
``tuser`` bits in ``frame_error``.

For reference row y at L0 the band holds target rows y-12 to y+12, clipped to
the image (y-25 to y+25 at L1). Before the first pixel of a pass, rows 0 to 12
(0 to 25 at L1) are loaded. Target row y+13 (y+26 at L1) is written into the
slot of row y-13 (y-26) once the last pixel of reference row y-1 has finished
its target reads, so a write never changes a row that a pixel in flight can
still sample. The load of a pass starts only after the last target read of the
previous pass. A level's first load starts only after the pose of its first
iteration, and only the later loads of a band level can start before their
pose.
``tgt_tready`` is low while the engine waits for a slot to become free, and
outside loads.

The reference stream waits for the target stream in turn. The pixels of
reference row y are issued only once target row y+12 (y+25 at L1), or the
image's last row, has been taken, so a slow target stream delays the pass
instead of leaving pixels to sample a slot's old row.

Pose port
---------

A pose is twelve 32-bit words, sent as six beats, word 2k in bits 31:0 and word
2k+1 in bits 63:32 of beat k. ``pose_last`` is high on the sixth beat.

=======  ==================================================  ===============
Words    Field                                               Format
=======  ==================================================  ===============
0 to 8   rotation R, row-major (r00, r01, r02, r10, ..)      signed Q1.30
9 to 11  translation t (tx, ty, tz)                          signed, 1/16 mm
=======  ==================================================  ===============

The pose maps a reference point P to P' = R P + t in the target camera.

``pose_ready`` is high only while the engine waits for a pose: at the start of
an alignment and after each sums frame that is not the last of the alignment.
The engine keeps the last six beats that it has accepted. At a beat with
``pose_last`` high it takes those six beats as the pose if at least six beats
(this one included) have arrived since the end of the last core reset or the
previous ``pose_last``. Otherwise it discards them and keeps waiting. So a pose
cut by a reset of either side is never used, and a solver that restarts a pose
after a reset of its own still delivers the right six beats.

Sums port
---------

After each accumulate pass the engine sends one sums frame of 32 beats.
``sums_last`` is high on beat 31.

========  ===================================================================
Beat      Content
========  ===================================================================
0 to 20   normal matrix H, upper triangle, row-major: H00, H01 .. H05, H11 .. H55
21 to 26  right-hand side b0 to b5
27        weighted error
28        valid pixel count of the pass, unsigned
29        intensity scale s_I used by the pass, unsigned 32 bits
30        depth scale s_Z used by the pass, unsigned 32 bits
31        frame status (below)
========  ===================================================================

Beats 0 to 27 carry the 56-bit two's complement sums sign-extended to 64 bits.
Beats 28 to 30 are zero-extended. The arithmetic that forms them is specified in
the companion document Arithmetic.

Beat 31 holds the level in bits 1:0, the iteration in bits 7:4 (counted from 0
at each level), and bit 8 is high on the last frame of the alignment.

The solver solves H dx = -b for the step dx, with translation in mm and
rotation in units of 2^-10 rad, and applies it to the pose in target camera
coordinates. Only the upper triangle of H is sent. The intensity and depth rows
enter the sums with the same pixel weight, so their balance is set by their
units (2^-7 intensity and 0.25 mm).

Register ring
-------------

The ring is a daisy chain of 16-bit words on ``ring_clk``. Every word that the
engine receives with ``ring_in_valid`` high is sent on to the east two ring
cycles later, changed as described below. A word sampled at one rising edge of
``ring_clk`` is driven on ``ring_out_data`` from the next edge, so the east
neighbour samples it at the second edge after. A packet is two words: a header
and a data word.

======  ===========================================
Bits    Header field
======  ===========================================
15:14   operation: 1 write, 2 read, 3 response, 0 none
13:8    hop count
7:0     register address
======  ===========================================

A write or read with a hop count of zero is for this engine. The engine
answers it in place: the header goes on with operation 3, and the data word is
replaced by the register's value after the access. A request with a nonzero hop
count goes on with the hop count less one. Responses and operation 0 go on
unchanged. A word without ``ring_in_valid`` is a gap and leaves a gap, and a
data word is the next valid word after its header.

A write to a read-only address, or to an address that the table does not list,
changes nothing. The response to any access of ``control`` or of an unlisted
address carries zero. A rejected write to any other register gets a response
that carries the register's old value. A header with operation 0 is still
followed by a data word, and both go on unchanged.

The ring has no framing of its own: after a ring reset the first valid word is
taken as a header, so the whole ring is expected to share ``ring_rst_n``.
``ring_out_data`` is undefined while ``ring_out_valid`` is low.

=========  =============  ======  ========================================================
Address    Name           Access  Content
=========  =============  ======  ========================================================
0x00       id             R       0x0D07
0x01       control        W       bit 0: request a commit (write 1)
0x02       status         R, W1C  see below (bit 8 is write-1-to-clear)
0x03       commit_count   R       number of commits taken, modulo 2^16
0x04       zmin           RW      minimum depth Z', units of 0.25 mm
0x08       si_min_lo      RW      minimum intensity scale, bits 15:0
0x09       si_min_hi      RW      minimum intensity scale, bits 31:16
0x0A       sz_min_lo      RW      minimum depth scale, bits 15:0
0x0B       sz_min_hi      RW      minimum depth scale, bits 31:16
0x10+16l   fx             RW      focal length x at level l, Q12.4 pixels
0x11+16l   fy             RW      focal length y, Q12.4 pixels
0x12+16l   cx             RW      principal point x, Q12.4 pixels
0x13+16l   cy             RW      principal point y, Q12.4 pixels
0x14+16l   ifx            RW      1/fx, units of 2^-20 per pixel
0x15+16l   ify            RW      1/fy, units of 2^-20 per pixel
0x16+16l   iterations     RW      iterations at level l, 0 to 8 (0 skips the level)
0x18+16l   si_init_lo     RW      initial intensity scale at level l, bits 15:0
0x19+16l   si_init_hi     RW      bits 31:16
0x1A+16l   sz_init_lo     RW      initial depth scale at level l, bits 15:0
0x1B+16l   sz_init_hi     RW      bits 31:16
=========  =============  ======  ========================================================

Level l is 0 to 3, so the level blocks are at 0x10, 0x20, 0x30 and 0x40. An
iterations value above 8 (the whole 16-bit word, so 0x0012 too) is stored and
read back as 8.

Status register
~~~~~~~~~~~~~~~

=====  ===============  ===============================================================
Bit    Name             Meaning
=====  ===============  ===============================================================
0      busy             an alignment is in progress
2:1    level            level in process
6:3    iteration        iteration in process
7      commit_pending   a commit is requested and not yet completed
8      write_rejected   sticky: a settings write arrived while a commit was pending
9      frame_error      sticky: a stream beat's tuser or tlast disagreed with the count
=====  ===============  ===============================================================

Bits 0 to 6 and bit 9 are the core's state sampled through the status
crossing, so they lag the core by up to about 1 us. A sample that shows busy
gives the level and iteration of the alignment in progress. In the first core
cycle after the pose that starts an alignment the status still samples as
idle, so that a read at the start of an alignment returns either the idle
sample or busy with the first level that runs and iteration 0. While the core is in reset the copy is not
refreshed and keeps the last sample from before the reset. The core takes no
new sample for 32 core cycles after a core reset, because the ring can still
see the acknowledge from before the reset for two ring cycles. Writing 1 to
bit 8 clears ``write_rejected``. ``frame_error`` is held in the core domain
and only a core reset clears it.

Settings and commit
~~~~~~~~~~~~~~~~~~~

The RW registers are shadow registers in the ring domain. The core runs with
its own active copy, which a commit loads. Software writes all settings, then
writes 1 to bit 0 of control. The commit stays pending until the engine is
between alignments, when the core copies every shadow register in one cycle
and acknowledges. A commit requested during an alignment therefore waits for
that alignment to end, up to about 9.8 ms.

While ``commit_pending`` is set a write to any RW register is dropped and sets
``write_rejected``, and a second commit request is ignored without setting it.
``commit_count`` counts in the ring domain, when the acknowledge arrives, and a
ring reset clears it. The status copy is refreshed continuously, about every
50 to 70 ns, and a ring reset zeroes it until the next sample. Software must write
settings and request a commit only while ``commit_pending`` is clear, and
should check ``write_rejected`` after its writes.

Shadow registers have no reset, so their value after power-up is unknown until
written. Active registers reset to zero. An engine whose iterations values are
all zero, committed or not, runs no level and answers a pose with one sums
frame of zeros and the last-frame bit set.

Alignment sequence
------------------

An alignment starts when a pose arrives while the engine is idle. For each
level from L3 to L0 with a nonzero iterations value, and for each iteration:

1. At the first iteration of L3 or L2, the target level is loaded.
2. The scale pass runs over the reference level under the current pose and
   updates the scales.
3. The accumulate pass runs over the reference level under the same pose and
   scales.
4. The sums frame is sent.
5. Except after the last iteration of the alignment, the engine waits for the
   next pose, which the next iteration uses.

The first iteration of each level starts from the level's initial scales
(floored at the minimum scales). The engine is idle after the last sums frame,
and the next pose starts a new alignment.

Collisions on one resource
--------------------------

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
sample read and band write on one bank          the write waits for a cycle without a read on that bank
band write of row y+13 while row y-1 samples    the write waits until the last pixel of row y-1 has read
next pass's target load while a pass samples    the load waits for the last target read of the pass
pose beats while the engine is not waiting      not accepted (``pose_ready`` low)
ring write while a commit is pending            dropped, ``write_rejected`` set
ring commit request while a commit is pending   ignored
commit request during an alignment              held pending until the alignment ends
ring read of status during a status update      returns either the old or the new sample, never a mix
==============================================  ========================================================

Resets
------

Both resets are asynchronous at the pin and active low. Each is synchronized in
its own domain by a two-stage synchronizer, which asserts at once and releases
on the second rising clock edge after the pin rises. The domain's logic uses the
synchronized reset as a synchronous reset. Its clock must run while the reset
is held.

=============  ====================  =======================================================
Reset          Minimum low time      What it clears
=============  ====================  =======================================================
rst_n          4 cycles of clk       the core: sequencer, pipelines, lanes, stream and pose
                                     inputs, sums output, core side of both crossings, and
                                     the active settings (zero)
ring_rst_n     4 cycles of ring_clk  the ring: its pipeline, ring side of both crossings,
                                     status copy and sticky bits; not the shadow registers
=============  ====================  =======================================================

The four cycles cover the two synchronizer stages and the register behind them.
While a domain is in reset none of its ports accepts a transfer. The ready
outputs (``ref_tready``, ``tgt_tready`` and ``pose_ready``), ``sums_valid`` and
``ring_out_valid`` are gated by the synchronized reset and fall as soon as the
pin falls, so nothing is transferred at that edge. ``ring_in_valid`` is ignored
while ``ring_rst_n`` is low. After release a domain accepts transfers from the
third rising edge after the pin rises.

A reset of one domain alone returns that domain's side of both crossings to
idle, and after two edges of its own clock the other domain sees no request or
acknowledge from it.

* A core reset during an alignment ends it. The solver sees no further sums
  beat. A commit that was pending is taken once the core is out of reset,
  since the engine is then between alignments. Settings must be committed again
  after a core reset, because the active registers are cleared.
* A ring reset during a commit request withdraws the request. If the core had
  already acknowledged, its copy of the shadow registers is complete, because
  the shadow registers are not reset and cannot be written while the request
  or the acknowledge is high.
* A core reset discards a pose in progress. The next ``pose_last`` closes a
  frame of fewer than six beats, which is discarded (see Pose port).
