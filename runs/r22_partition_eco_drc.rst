.. ======================================================================
.. r22_partition_eco_drc.rst
.. Partition routing-violation round after the ECO rounds
.. ======================================================================

R22: routing-violation round on the partition of R20
====================================================

R20 left 3 M2 and 8 M3 corner-spacing markers in the sign-off routing
check, and 2 M2.S.6 and 4 M3.S.6 in the deck, between wires rerouted by
the ECO rounds and wires held meanwhile. This run takes R20's setup
round database (``5_eco_setup.odb``, RTL 2941335) through the new stage
``make eco-drc-partition`` of commit 79608d8, then finishes it, writes
its views again and signs it off. Stages ran by ``make`` on 8 threads.

1. The stage
------------

The router's own check runs over the whole die in 20 um tiles. The
signal nets of each violation that names two nets are routed again with
every other wire held, and after each attempt the check runs over the
tiles of that attempt's nets; the nets of each violation between two
nets found there are routed again in the next attempt, and the wires
that passed are held. Violations that name one net only are counted and
left: neither sign-off check found one in R20.

=====================================  ===========================================
Figure                                 Result
=====================================  ===========================================
router check, whole die                400 violations, 44 between two nets; the
                                       other 356 name one net (Metal Spacing,
                                       Lef58EolKeepOut, Min Width at the
                                       memories' edges)
nets per attempt                       83, 83, 65, 50 (188 nets rerouted in all)
left after the fourth attempt          violations between two nets on 37 nets
stage time                             4,331 s on 8 threads
held wiring                            identical (``make
                                       check-eco-wires-partition``, 43,692 held
                                       nets, 188 rerouted)
=====================================  ===========================================

An earlier run of the same stage, with ten attempts and every violation
counted, was stopped after three hours: it rerouted the nets of the
one-net markers at every attempt (165, 172, 138, 122, 95, 86, 78, 67,
52 nets), and the router's check kept one M3 corner-spacing marker
between ``_26991_`` and ``_27048_`` through all of them.

2. Sign-off
-----------

The figures are listed below (``excerpts/r22_partition_signoff.txt``).

=================================  ==============================================
Figure                             Result
=================================  ==============================================
setup / hold                       +35.5 ps / +1.9 ps, every mode and corner
                                   (R20: +36.7 / +2.9 ps)
clocks, electrical, LVS, equiv,    pass (gatesim 24 of 24, bench 16 of 16)
gatesim, bench, mutants, coverage
power / IR                         40.1 mW / pass
routing                            open: 5 M2 and 11 M3 corner-spacing markers
                                   (R20: 3 and 8)
drc                                open: 3 M2.S.6 and 5 M3.S.6 in the 37 of 182
                                   windows that the deck ran on (R20: 2 and 4)
verdict                            SIGNOFF OPEN, 25 passed; open: routing, drc
=================================  ==============================================

The run wrote its figures to ``runs/signoff.csv`` (``--record``).

3. Cause
--------

None of R20's eleven pairs is left: the router's check stopped naming
them after the second attempt, and the sign-off routing check does not
name them either. Each of the 16 new pairs has one net among the 37 that
the fourth attempt left, so the router's check of the rerouted tiles
predicts the sign-off routing check. The router leaves held (special)
nets out of its corner-spacing check, so each rerouted net can end
beside a held wire end; about one rerouted net in five did, and each
attempt shrank the set by about a fifth (83, 83, 65, 50, then 37). Four
attempts are not enough at that rate, and each takes about 18 minutes,
because the router's first passes cover the whole die.

4. Not done
-----------

No further attempt was run on this database. The routing and drc items
stay open in ``signoff/pending``.
