==================================================
034: first release run of release 1.5, stopped
==================================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) ran side by side from one clean clone of commit ``e30891a`` with an
empty build folder and the lock folder beside the clone. The commit carries
the register port's reset mend (``rtl/rse_register_port.sv``) and flat
timing with hold at SS. Both partitions are unchanged, and their sign-off
repeated run 033's figures exactly: SIGNOFF PASS, 28 checks, +13.4 ps and
+15.9 ps at 1.05 GHz, +14.3 ps and +11.2 ps at 1.10 GHz. Both top flows
stopped in global routing, and the run ended without a top sign-off.

.. table:: Release run steps, run 034

   ==================================  ====================  ====================
   Step                                1.05 GHz              1.10 GHz
   ==================================  ====================  ====================
   Partition flow                      10:39 to 11:20        10:39 to 11:23
   Partition views                     11:20 to 11:22        11:23 to 11:25
   Top flow                            11:22 to 11:48, FAIL  11:25 to 11:50, FAIL
   Partition sign-off                  SIGNOFF PASS          SIGNOFF PASS
   ==================================  ====================  ====================


2 Cause
=======

The top's first global route stops after ten congestion iterations and
keeps what overflow is left. Here six gcells of the spine's centre, at
x = 262 to 316 um and y = 85 to 99 um, stayed one horizontal track over at
both grades. Their nets are voter nets of columns 0 and 1 and top clock
nets. The estimate that follows then has no routes, and the stage stopped.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 10/10
   Total          3140289        526284           16.76%             4 /  5 / 396
   [WARNING GRT-0115] Global routing finished with congestion.
   worst slack max -38.8
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The top's netlist differs from run 033's only in the register port, and
placement differs with it. On this run's tree databases the same global
route with up to 50 iterations ended without overflow after 18 iterations
at 1.05 GHz (285 s) and 14 at 1.10 GHz (197 s), and the estimate then ran.
Commits ``5647ad6``, ``b01aedc`` and ``40ac609`` changed the stage, and
their release runs 035 to 037 were stopped (run 035).

The top's scan netlist of this run (``2_scan.odb``) passed sign-off's
``crossings`` check with the mended port, which takes the read data into
``rdata_next`` and clears the acknowledge synchronizer from the registered
``reg_rst_n``.


3 Not run
=========

Top sign-off, the own checks, the hand-off views and the pictures did not
run.
