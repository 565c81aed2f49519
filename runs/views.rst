Hand-off views on R1
====================

``make views`` and ``make views-check`` were first run on R1's final
database (layout at commit 2291d72). Three things in those first views
needed a change to the view scripts: the names of the bus ports, the load in
the constraints of the timing models, and how closely the view checks
compared the abstract with the database. This record gives the cause and the
fix of each, with the same steps on R7 (release 1.1, commit c894774) as the
state after the fix. The views as they stand are described in
``doc/integration.rst``.

Bus ports
---------

R1's database names each bit of a bus port as a port of its own
(``pose_data\[0\]``), because its synthesis still split the ports. A view
with such names links to no netlist that connects the buses of the RTL. The
fix was to make ``make views`` rename every such port and its net to a bus
bit (``pose_data[0]``) in a copy of the database before any view is written.
The GDS pin labels already read as bus bits. The flow keeps the bus ports
through synthesis since commit 3a50e6c, so from R2 on the rename finds
nothing to do. On R7 the step logs::

    ports renamed to bus bits: 0

Load counted twice in the models
--------------------------------

The first views of R1 were written from constraints that kept ``set_load``.
``write_timing_model`` sets the load aside only after the parasitics were
reduced with it, so the clock-to-output tables carried the 4 fF twice. Read
at 4 fF plus the pin's capacitance, they were 8 to 13 ps slower than flat
timing at SS on every functional output group (``ref_tready`` +11.0,
``sums_data[55]`` +12.8, ``ring_out_valid`` +11.7), and they matched flat
timing exactly when read at the pin's capacitance alone.

The fix was to leave ``set_load`` out of the model constraints, as
``set_driving_cell`` already was. R1's models before and after the fix:

=============================  ==================  ==================
Clock to output at SS (R1)     Before (with load)  After (without)
=============================  ==================  ==================
streams, worst                 +11.0 ps            -0.5 ps
solver, worst                  +12.8 ps            -2.1 ps
ring, worst                    +11.7 ps            -1.3 ps
=============================  ==================  ==================

On R7 the step that writes the model constraints logs::

    model constraints: 4 set_driving_cell and set_load lines left out

and the functional outputs agree with flat timing within 2.6 ps at every
corner.

View checks
-----------

The first view checks compared the abstract's pins by name and layer only,
and looked for supply shapes on M8 and M9 and an obstruction on M1 to M7,
so a pin moved along its edge or a missing strap would have passed. The
checks now compare the rectangles of the pins, the straps and the outline
with the database, and require every routing layer to be blocked over the
whole outline. On R7 (``checks.txt``)::

    PASS        signal pin shapes: 392 in the database, 0 pins differ in the abstract
    PASS        routing layers M1, M2, M3, M4, M5, M6, M7, M8, M9 blocked over the whole outline, except none

Other checks on R1
------------------

``make views-check-fault`` runs only after a passing model check, and R1's
model check already failed on the ``scan_out`` arcs. We therefore ran the
target's own commands by hand at SS and FF and judged the fault run by the
arcs that it named. With the shifted model the check reported 38 failing
arcs in place of 36, the two new ones being ``pose_valid`` rise (model
48.3 ps, flat -1.7 ps) and fall (32.4 against -17.6 ps) at SS.

R1's SPEF files equalled sign-off's extraction at every corner once the date
line was removed and the escaping of the bus brackets was made the same. On
R7 the files differ in the date line only.

Run times at two threads:

===========================  ======================  ==================================
Step                         R1                      R7
===========================  ======================  ==================================
model sessions               356 s SS, 387 s FF,     145 s SS, 141 s TT, 148 s FF,
                             2.4 GB at most          2.7 GB at most
flat sessions                577 s SS, 665 s FF,     234 s SS, 201 s TT, 210 s FF,
                             2.2 GB                  2.2 GB
view checks                  about 35 s, 1 GB        27 s, 1.2 GB
comparison (``tclsh``)       under a second          0.6 s
===========================  ======================  ==================================

What failed or went unchecked
-----------------------------

The model check failed on the 18 ``scan_out`` arcs of each corner on R1,
and again on R2b, R3, R4 and R7. It stays a listed miss, with its cause in
the integration notes. The fault run was made on R1's views only and has not
been repeated on the views of a later run.
