.. ======================================================================
.. README.rst
.. Table of the runs of both levels
.. ======================================================================

Runs
====

Each run that decided something is listed below with its record. WNS,
TNS and hold of R01 to R05 are at placement with ideal clocks and
estimated wires. R06 to R08, R13, R17 and R27 are after the clock tree or global route, and R09 and R10
after detailed routing and extraction, with hold at the fast corner, in
the implementation constraints. R11, R12, R15, R16, R18 to R26, R28, R30 to R33 and R36 to R39 are the level's own sign-off
timing (partitions by their Liberty views), worst over modes and corners;
R33 gives the worst of both levels, and R36 and R37 the partition's alone
(R36's top was rebuilt only to the swap round, hold -11.8 ps in that
stage, and R37's top stopped at its swap round, setup -93.2 ps); R38
gives the top's sign-off run B, and R39 the top's sign-off run of its
second try.
R14, R29, R32, R34 and R35 are test simulations on final netlists, with no timing figure. DRC is the router's violation count, for R22 to R26, R28, R30 to R33 and R36 to R39 the sign-off
routing check's markers;
"stop" marks a run that the router ended with an error.

===  ==============================  ===========  ========  ========  =========  ========  ====  ======
Run  Level and stage reached         RTL          WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC   cells
===  ==============================  ===========  ========  ========  =========  ========  ====  ======
R01  partition, global placement     pre ceade5b  +65.2     0         -19.0      n/a       n/a   50,446
R02  top, global placement           pre 2a60f3b  -112.3    -12,098   -3.5       n/a       n/a   83,568
R03  both, scan stitched (scratch)   pre 2a60f3b  n/a       n/a       n/a        n/a       n/a   n/a
R04  partition, scan stitched        0dd5cfe      +81.8     0         -19.8      n/a       n/a   40,569
R05  top, scan stitched              0dd5cfe      +56.6     0         +0.8       n/a       n/a   43,749
R06  partition, global route         0dd5cfe      -94.4     -358      +12.0      0         n/a   41,510
R07  partition, detailed route       0dd5cfe      -0.3      -0.3      +12.0      0         stop  n/a
R08  top, pin access                 0dd5cfe      -57.0     -118      +6.5       n/a       stop  n/a
R09  partition, routed and finished  0dd5cfe      -22.5     -316      +5.9       0         0     n/a
R10  top, routed and finished        0dd5cfe      -2.7      -2.7      -0.2       0         0     n/a
R11  top, first full sign-off        0dd5cfe      -34.3     -37.0     -30.6      n/a       0     n/a
R12  top, new mesh, full sign-off    0dd5cfe      -34.9     -37.8     -30.5      n/a       0     n/a
R13  partition, clock tree           0dd5cfe      +5.1      0         +11.8      n/a       n/a   45,923
R14  both, final netlist tests       0dd5cfe      n/a       n/a       n/a        n/a       n/a   n/a
R15  partition, ECO, full sign-off   0dd5cfe      -3.5      -5.6      +11.0      n/a       0     n/a
R16  top, rebuilt, full sign-off     0dd5cfe      -23.2     -120.4    -0.9       0         0     50,040
R17  top, clock tree, stream ports   2941335      +0.4      0         +12.0      n/a       n/a   n/a
R18  partition, rebuilt, sign-off    2941335      +37.3     0         +6.3       0         0     43,851
R19  top, rebuilt, partial sign-off  2941335      -24.1     -24.1     -2.7       0         0     47,153
R20  partition, ECO, sign-off        2941335      +36.7     0         +2.9       n/a       0     n/a
R21  top, rebuilt, sign-off parts    2941335      -11.4     -15.5     -3.6       0         0     49,398
R22  partition, ECO DRC, sign-off    2941335      +35.5     0         +1.9       n/a       16    n/a
R23  top, ECO, sign-off parts        2941335      +16.2     0         +5.4       n/a       51    n/a
R24  top, Vt swaps, sign-off parts   2941335      +25.0     0         +0.7       n/a       0     n/a
R25  partition, full reroute, PASS   2941335      +40.5     0         +3.6       0         0     n/a
R26  top, pin-slew swaps, PASS       2941335      +25.0     0         +0.7       n/a       0     n/a
R27  top, clock tree, spine point    2941335      +1.5      0         +12.0      n/a       n/a   n/a
R28  partition, clean checkout, IR   2941335      +41.5     0         +0.1       0         0     n/a
R29  both, SDF shift, final nets     2941335      n/a       n/a       n/a        n/a       n/a   n/a
R30  partition, ECO for IR, PASS     2941335      +41.9     0         +0.5       n/a       0     n/a
R31  top, rebuilt, PASS              2941335      +26.4     0         +1.8       0         0     50,523
R32  both, SDF BIST, final nets      2941335      n/a       n/a       n/a        n/a       n/a   n/a
R33  both, release, PASS             2941335      +26.4     0         +0.5       n/a       0     n/a
R34  both, SDF runs, R30/R31 nets    2941335      n/a       n/a       n/a        n/a       n/a   n/a
R35  both, SDF BIST, fault and FF    2941335      n/a       n/a       n/a        n/a       n/a   n/a
R36  partition no reroute, PASS      2941335      +38.0     0         +2.0       n/a       0     n/a
R37  both, RTL 91705fd, part. PASS   91705fd      +38.0     0         +2.9       0         0     n/a
R38  top, hold round, sign-off FAIL  91705fd      +25.4     0         -0.6       n/a       0     50,170
R39  top, Vt hold round, PASS        91705fd      +21.8     0         +3.3       n/a       0     50,170
===  ==============================  ===========  ========  ========  =========  ========  ====  ======

Each run has a record in this folder, named after its number. The
pictures show the placed partition of R04 and the placed top of R05, and
the routed partition and top, drawn from their DEF by the project's
picture script. The routed pictures are drawn from the final DEFs of
R30 (partition) and of R39's second try (top).
