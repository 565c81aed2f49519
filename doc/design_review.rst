Design review
=============

The plan was reviewed against the requirements before design work started,
and reviewed a second time later by reading the plan alone. Each finding below
gives the failing case, its severity, the fix or the reason for none, and the
testbench run (``test=NAME``, listed in ``tb/README.rst``) or flow run that
covers it. Flow runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A pixel with depth 0 back-projects to the origin, Z' <= 0 reaches the reciprocal, and a target cell with one depth of 0 interpolates to a wrong depth.
     - A pixel is invalid for a reference depth of 0, for Z' below the minimum depth (tested before the reciprocal) and for a target depth of 0 in its cell.
     - ``test=both_reset,gaps=1`` (case invalid: 227 holes, 302 pixels with Z' <= 0, 187 below zmin, 296 target holes)
   * - R2
     - serious
     - The weight reaches 7/5, so a 16-bit weighted entry wraps. Rounding 32,767.5 wraps too, and r_Z needs 17 bits.
     - The weight is carried as 5w/7. Rows are rounded and then saturated at +-32,767, and r_Z saturates at +-32,767.
     - ``test=ring`` (case saturate: 3,140 saturated intensity entries, r_Z at both limits, w = 65,535)
   * - R3
     - serious
     - Uniform frames give zero scales and 0/0 in the next weight. A pass with no valid pixel divides by zero.
     - Scales are floored at the ring's minimum (and at 256). A pass with no valid pixel keeps the scales.
     - ``test=core_reset`` (case uniform: iteration 0 at the floors, iteration 1 with no valid pixel)
   * - R4
     - serious
     - A core reset after three pose beats shifts every later pose by three beats.
     - ``pose_last`` closes each pose. The plan's drop rule was later replaced by the rule of D1.
     - ``test=core_reset`` (a core reset after three pose beats)
   * - R5
     - serious
     - A 24-row band drops pixels that the requirements keep, and each band change stalls for 80 cycles.
     - Pixels are stored as 24 bits, four groups in three words, with bands of 25 and 51 rows and the next row written during the current one.
     - ``test=band_l0`` (cells on the band's first and last rows, and 2,603 and 2,194 pixels one row beyond), and ``test=band_l1`` at L1 (272 and 274 cells on the first and last rows, 270 and 243 pixels one row beyond)
   * - R6
     - serious
     - About 1,030 wires cross the macro next to the spine on M6, against about 850 tracks.
     - Macros at the two ends, lanes against the spine, and the two macros of a bank facing one pin channel.
     - congestion map of global route G2 (``runs/congestion.png``, ``runs/route.rst``): M6 over the macros at about 67% of its tracks, no overflow
   * - R7
     - serious
     - A 70 um spine holds about 4,260 um2 of cells at 65% density before scan and repair.
     - Region widths come from the first synthesis at about 45% local density.
     - placed density map of G2 (``runs/density.png``, ``runs/route.rst``): the spine at 56.6% on average, one Jacobian patch at 100%
   * - R8
     - serious
     - Ungated macro clocks add 2.7 mW each, and the block reaches about 3.3% drop.
     - Each macro's clock is gated by its own accesses, and the bump pitch and feed shape are stated for the check.
     - IR-drop figure of a whole sign-off run: none yet, since R1's power check stopped before its workload simulation on the netlists' split ports (``runs/signoff.rst``)
   * - R9
     - minor
     - The sum mapping only works at ten lanes.
     - Each lane owns K = ceil(28/LANES) sums behind a K:1 select.
     - ``make lanes`` (the workload case bit-exact at 7 and 14 lanes, 8.07 and 4.07 cycles a pixel, ``tb/README.rst``)
   * - R10
     - minor
     - A reset never reaches the gated lane registers during a scale pass.
     - The lane clock gate is open while the reset is asserted.
     - ``test=core_reset`` (reset in a scale pass, then an accumulate pass), and the four-state netlist simulation (``make xcheck``)
   * - R11
     - minor
     - A ring reset clears the commit request while the core may still copy the shadow registers.
     - Shadow registers have no reset and are written only while request and acknowledge are both low.
     - ``test=ring_reset`` (ring reset in each ring cycle of a commit and of a status handshake), and ``test=core_reset_crossing`` (core reset in each core cycle of both handshakes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Dropping beats up to the next ``pose_last`` after a core reset discards the first whole pose, and engine and solver then wait for each other. A reset of the solver alone gives nine beats.
     - The engine keeps the last six beats and takes them at ``pose_last`` only if at least six arrived since reset or the previous ``pose_last``.
     - ``test=core_reset`` (three-beat frames discarded, a pose restarted after three beats taken)
   * - D2
     - serious
     - Pixels of reference row y-1 are still in the pipeline when row y+13 overwrites the slot of row y-13, so a late pixel samples the new row.
     - Row y+13 (y+26 at L1) is written only once the last pixel of row y-1 has read, and a pass's load starts only after the previous pass's last read. Reference row y also waits until target row y+12 (y+25) is in, so a slow target stream cannot leave a pixel sampling a slot's old row.
     - ``test=band_l0`` and ``test=band_l1``: the target stream stops for 6,000 cycles at L0 and 4,000 at L1, twice a load once the band is full, and each stop must hold the reference stream for at least 2,060 and 1,980 cycles (2,263 and 2,143 in the sign-off run that ``tb/README.rst`` names), with the sums bit-exact. A copy of ``stream_input`` whose L1 hold waits only for row y+24 fails ``test=band_l1`` at the first sums beat and passes ``test=workload`` (``tb/README.rst``, Band hold)
   * - D3
     - serious
     - A ring write made while a commit waits for the end of an alignment is lost without a sign.
     - Status bits ``commit_pending`` and sticky ``write_rejected``. Software writes only while pending is clear.
     - ``test=ring``
