ECO trial E1 on R1's routed database
====================================

R1's sign-off found 83 pins over the 320 ps slew limit at SS on the routed
layout, since no stage repairs on extracted parasitics. ``flow/eco.tcl``
is the stage that does: it extracts the routed layout with the kit's
OpenRCX rules, reads the SPEF at SS and FF, and while setup, hold, slew or
capacitance misses, runs a round of ``repair_design`` and setup and hold
repair with the fill taken out, legalizes only the new and changed cells,
strips the wires of every net on them, and routes those nets again before
the fill goes back.

E1 ran the stage by hand at four threads on a copy of R1's
``9_detail_route.odb`` (commit d37d74e's script, before it joined the
Makefile), while R1's second sign-off run and R2's placement shared the
machine.

The extraction agreed with sign-off on the slew misses and came within a
few picoseconds on slack:

    routed: ss setup WNS 9.0 ps  TNS 0.0 ps  hold WNS 6.6 ps
    routed: ff setup WNS 232.1 ps  TNS 0.0 ps  hold WNS 3.1 ps
    routed: 83 slew and capacitance misses

against sign-off's +15.5 ps setup at SS and +3.1 ps hold at FF. The repair
found 38 nets with slew misses and, with its 5 ps margin, eight hold
endpoints:

    [INFO RSZ-0038] Inserted 48 buffers in 38 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO round 1: 56 cells new, resized or moved, 102 nets rerouted

The detailed router then spent 28.8 minutes on pin access of the whole
block and was past 28 GB early in its first iteration on those 102 nets,
with the machine out of memory and swap. It was stopped so that the
sign-off run could finish, so E1 has no routed result.

===============================  ==============  ========================
Step                             Time            Result
===============================  ==============  ========================
extraction and both corners      not timed       83 slew misses
repair_design, setup, hold       not timed       48 + 8 buffers
pin access (4 threads)           1,728 s         399 unique patterns
first routing iteration          stopped         28 GB resident
===============================  ==============  ========================

What is still open: the stage has not completed on this block. The router
allocates for the whole block however few nets it routes, so the stage
needs the machine to itself, as detailed routing does, and its run time is
not known yet. The stage joined the Makefile in the commit of this record,
so the next ``make signoff`` runs it.
