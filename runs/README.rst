Runs
====

Every run that decided something is listed here, failed ones too. Figures
come from the reports of the run named in the first column, in ``build/`` of
the commit given. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and the specification's uncertainty.

=====  ==========  ==============  =========  ========  ========  =======  ========  =====  ==========
Run    Commit      Stage reached   Cells      Area um2  WNS ps    TNS ns   Hold ps   Ovfl   DRC
=====  ==========  ==============  =========  ========  ========  =======  ========  =====  ==========
S1     b5c9d40     synthesis       112,657    14,921    .         .        .         .      .
S2     9bd5ac7     synthesis       130,520    16,624    .         .        .         .      .
P1     9bd5ac7     detailed place  failed     .         .         .        .         .      .
P2     c589fd4     detailed place  133,399    18,482    -0.3      -0.0003  11.8      .      .
S3     02b93a2     synthesis       112,598    15,261    .         .        .         .      .
S4     247a75b     synthesis       107,245    14,558    .         .        .         .      .
P3     02b93a2     detailed place  115,123    17,089    +3.6      0        11.9      .      .
C3     cb1fd8b     clock tree      .          .         +15.8     0        -1.5      .      .
G2     cb1fd8b     global route    144,522    .         +3.7      0        17.3      0      .
C4     0895bff     clock tree      .          .         +20.1     0        +7.4      .      .
R1     2291d72     sign-off        130,628    18,586    +15.5     0        +6.6      0      0
E1     d37d74e     ECO trial       .          .         +9.0      0        +6.6      .      stopped
R2     822aa98     sign-off        .          .         +8.2      0        +7.5      0      failed
R2b    c9852d9     LVS, DRC        .          .         .         .        .         .      0
P4     c1d4cb9     detailed place  115,221    .         +8.0      0        34.0      .      .
G3     c1d4cb9     global route    .          .         +23.0     0        +10.5     0      .
C5     ad1b897     clock tree      .          .         +20.0     0        +15.0     .      .
C6     3a6f998     clock tree      .          .         +20.5     0        +11.9     .      .
R3     3d90249     sign-off        130,516    18,170    +23.1     0        +5.8      0      0
RC1    14a2d2a     ECO, stopped    .          .         +16.6     0        -8.1      0      0
E1b    83c38b4     ECO trial       .          .         +23.1     0        +6.2      .      0
T1     83c38b4     ECO             .          .         +29.0     0        +1.8      0      0
R4     e028a1e     sign-off        123,532    18,094    +29.0     0        +0.3      0      0
E2b    7ccd5b1     ECO 1 trial     .          .         +29.0     0        +3.7      .      0
R5     dd3e1bb     sign-off        124,832    18,361    +8.5      0        +6.5      0      0
R6     37430d0     sign-off        124,645    18,176    +13.0     0        +6.0      0      3
R7     c894774     sign-off        124,645    18,176    +13.0     0        +6.0      0      0
R8     5224bb9     sign-off        124,645    18,176    +13.0     0        +6.0      0      0
=====  ==========  ==============  =========  ========  ========  =======  ========  =====  ==========

P2's and P3's cells are those after repair and their area includes taps.
Hold figures are the worst at SS; at FF they were 0.5 ps (P2, P3) and 1.6 ps
(G2), 2.8 ps (C4), 3.1 ps (R1, E1), 0.4 ps (R2), 9.6 ps (G3), 7.2 ps (C5), 3.8 ps (C6), 4.3 ps (R3), -1.2 ps (RC1), 3.6 ps (E1b), 3.1 ps (T1), 3.1 ps (R4), 4.3 ps (E2b), 5.7 ps (R5), 7.2 ps (R6), 7.2 ps (R7), 7.2 ps (R8).
R2's figures are OpenRCX's in its ECO stage; its stages up to the tree
are those of d37d74e. C5 and C6 rerun the tree stage on R2's placement.
R2's sign-off run failed on the router patches that its ECO stage dropped
(``signoff.rst``). R2b is R2's ECO, finish and GDS stages rebuilt with the
extraction of c9852d9, judged by sign-off's lvs, drc and routing checks
alone. R3's layout figures are OpenRCX's in its ECO stage, hold after the
flavour swaps; its stages up to detailed route ran at b59986c, and its cells,
area and DRC count are sign-off's (cells as placed with taps and without
fill, DRC on the command's sample of windows). RC1 is a clean rebuild of
release 1.0 that stopped in its ECO stage; its figures are OpenRCX's before
the ECO and its DRC count the detailed router's (``rebuild.rst``). E1b is
the ECO stage of 83c38b4 on a copy of R3's routed database, with OpenRCX's
figures after its routed round and the router's count in its window. T1
is a rebuild of 83c38b4's stages through the ECO stage, with OpenRCX's
figures in that stage and the router's DRC count. R4 is the clean rebuild of
e028a1e that became release 1.0.1, with sign-off's figures (cells as placed
with taps and without fill, DRC on the command's sample of windows). E2b is
ECO 1 of 7ccd5b1 on R4's final database, with OpenRCX's figures after the
change and the router's count in its windows, where sign-off's routing
check later found 18 spacing violations (``eco1.rst``). R5 to R7 carry the
status mend of 860c99d (``signoff.rst``). R5's figures are OpenRCX's in its
ECO stage and its cells and area those of ``make final-reports``, since its
sign-off run was stopped after it failed the port skew. R6's to R8's are
sign-off's, with R6's DRC column the routing check's three end-of-line
markers. C3 and G2 start from P2's placement,
C4 from P3's. R1's figures are sign-off's on the extracted layout
(``signoff.rst``), with cells and area as placed with taps and without fill, and the DRC
count of the kit's deck, on the command's sample of windows. Timing before C3 is with ideal
clocks, from C3 on with the built tree. Cells of S1, S2 and P1 are those of ``synth_units.txt`` (all units, buffers and ties
included) and area is their standard-cell area without the macros (8 x
1,404.5 um2). A dot means the stage did not produce the figure.

Records
-------

* ``synthesis.rst``: S1 and S2, the cell count against the plan and the
  choice of ``LANES``.
* ``synthesis.rst`` also has S3, with our own ABC script, the registered lane
  read-out and the row-base table, and S4, the frozen RTL at seven lanes.
* ``placement.rst``: P1, the first placement of the full design, P2, the
  first that completed detailed placement, and P3, the placement of S3.
* ``signoff.rst``: R1, the first ``make signoff`` from a clean clone, to
  GDS and ``SIGNOFF OPEN``, with the causes of its four misses.
* ``route.rst``: C1 to C3 and G1 to G2, the clock tree and global route
  stages written and tried on P2's placement, with the density and
  congestion maps (``density.png``, ``congestion.png``). It also has C4,
  the tree without the post-tree wire split, on P3's placement.
* ``eco.rst``: E1, the ECO stage tried on R1's routed database.
* ``signoff.rst`` also has R2, the second whole run, with the fixes of R1's
  misses, its sign-off failure and its causes, R2b, and R3, the closing run
  of release 1.0, with its sign-off, own checks and release run.
* ``rebuild.rst``: RC1, the clean rebuild of release 1.0 that stopped in its
  ECO stage, the three causes found (a synthesis that did not repeat, hold
  lost from global route to extraction, and an ECO route over the whole
  block), their fixes, E1b, the ECO route tried on R3's routed database,
  the builds D1 to D6 that show the stages repeat, and T1, a rebuild
  through the ECO stage with its hold correlation.
* ``rebuild.rst`` also has R4, the clean rebuild that became release
  1.0.1, with its stage digests in ``digests_R4.txt``, equal to T1's in
  ``digests_T1.txt``.
* ``eco1.rst``: ECO 1 on release 1.0.1, its threshold, its trials E2a on
  T1's layout and E2b on R4's final database.
* ``signoff.rst`` also has R5, R6 and R7, the runs of the status mend
  that became release 1.1, with the port skew of R5, the routing markers
  of R6 and their fixes. ``digests_R6.txt`` holds the stage digests through
  detailed placement, equal for R5 and R6.
* ``signoff.rst`` also has R8, ``make signoff`` of release 1.1 from a
  clean checkout, whose stage digests in ``digests_R8.txt`` equal R7's.
* ``views.rst``: the first hand-off views on R1, the three changes to the
  view scripts that they led to, and the same steps on R7.
* ``signoff.csv``: the figures that ``signoff run --record`` wrote in R8
  (the same as R7's), generated by the command, against which the next
  run's check 'record' compares.
