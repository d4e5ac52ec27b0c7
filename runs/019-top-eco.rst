===================================================
019: the top's ECO stage on the release run's route
===================================================

1 Cause of the open nets
========================

The ECO stage, run on run 018's routed top from its extracted parasitics,
added 45 cells, resized 6 and rerouted 105 nets. The flow then read +6.3 ps
of setup, +10.0 ps of hold and no slew or capacitance miss, and the router
ended without a marker. Sign-off's routing check found 26 nets open:

.. code-block:: text

   fail opens: 26 of 23593 signal nets open: net3976 (u_voter.gen_column[1].gen_partition[0].best_recency[12]$_DFF_P_/D
        on V1 at 396.765 90.027 um does not reach wire3985/Y), net3978 (wire3987/Y on M1 ...

Sign-off's trace holds no wire at all for ``net3976``, and every listed net
is one that the repair created (``net3976`` to ``net4010``). The repair runs
before incremental global routing starts, so those nets are unknown to it.
They get no guide, and the detailed router leaves a net without a guide
unrouted and reports nothing. Run 016's 31 open nets had the same cause.

2 Fix
=====

The ECO stage now runs one full global route after the repair, so that
every net has a guide, and then the incremental pass for the cells that
legalization moves (commit ``9d584f9``). The router keeps the wires of
the nets that were not touched. On run 018's route the router stopped once
on a pin without an access point (DRT-1231), which the stage handles by
rerouting that net, and ended with 20 markers of its own checker, where
sign-off's fresh run of the checker found none. The top's
final stage now follows the ECO stage. The partition's does not, since the
partition meets every check without it.

3 Sign-off
==========

The ECO stage and the top's final stage ran in a scratch build on run 018's
routed database and the release run's partition views. A whole sign-off run
of the top there gave SIGNOFF FAIL, with every check passing except three
that rest on the partition's own sign-off run, which the scratch build did
not hold: ``levels`` failed ("no run of its own has judged this GDS"), and
``power`` and ``ir`` counted no partition power (6.4 mW in all). With the
release run's sign-off folder of the partition copied in, ``--only
ir,power,levels`` gave ``levels`` PASS, 269.0 mW, and ``ir`` at 2.76% and
2.55%, as in run 018 and on its ``tool:`` row. Together, every check of the
top passes except ``ir`` and the die-area goal, both listed. This rests on
two runs in a scratch build, and no single sign-off run from a clean
checkout has shown it yet.

.. table:: Top, runs 018 and 019 (sign-off, extracted)

   ============================  ==============  ==============
   Figure                        Run 018         Run 019
   ============================  ==============  ==============
   Setup at SS                   +15.3 ps        +15.4 ps
   Hold at FF                    +5.5 ps         +10.0 ps
   Slew misses at SS             6 (0.376 ns)    0
   Capacitance misses            1 (24.6 fF)     0
   Open nets                     0               0
   Routing, DRC, LVS             pass            pass
   Cell area                     3,924.5 um2     3,928.2 um2
   ============================  ==============  ==============

An earlier try of the same stage without the full global route left the 26
open nets described in section 1, with electrical, setup and hold passing.

4 Not run
=========

The ECO stage ran on run 018's routed database in a scratch build, not in a
release run from a clean checkout, and the partition's ECO stage was not
run.
