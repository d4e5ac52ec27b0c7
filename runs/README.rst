====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below, with its record. Setup is
at SS and hold at FF, with ideal clocks until a clock tree exists. From run
003 on, routed figures are sign-off's, on extracted parasitics with
propagated clocks, and DRC is the router's count of markers after detailed
routing.

.. table:: Runs

   ====  ==========  ==================  ========  ==========  =========  ========  ======  ==========  ======================
   Run   Level       Stage reached       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC     Cells       Area or note      
   ====  ==========  ==================  ========  ==========  =========  ========  ======  ==========  ======================
   001   partition   placed, repaired    +15.4     0           -14.2      n/a       n/a     20,621      3,140 um2 (53.8%)
   002a  top         global placement    n/a       n/a         n/a        n/a       n/a     n/a         diverged (GPL-0305)
   002b  top         placed, repaired    -434      -11,351     n/a        n/a       n/a     n/a         default ABC script
   002c  top         placed, repaired    -228.0    -2,740      -9.7       n/a       n/a     27,985      delay ABC script
   002d  top         placed, repaired    -77.9     -603.2      -9.7       n/a       n/a     28,025      ties per load
   002e  top         placed, repaired    -14.7     -23.9       -11.4      n/a       n/a     28,004      SLVT at the top (0.8%)
   003a  partition   routed, GDS         -11.7     n/a         -0.3       0         0       23,640      clock slew, port skew
   003b  partition   routed, GDS         0         0           -5.8       0         0       n/a         IR drop 0.55%
   003c  partition   routed, GDS         -11.7     n/a         0          0         0       n/a         SRAM clock late
   003d  partition   routed, GDS         +2.7      0           +10.2      0         0       25,134      all checks pass
   004a  top         placed, repaired    -7.0      -7.0        -11.1      n/a       n/a     31,134      anchors, chain ends
   004b  top         clock tree          -373.3    -30,493     -316.0     n/a       n/a     36,145      balance chains scattered
   004c  top         global route        n/a       n/a         n/a        789,208   n/a     36,145      stopped, spine full
   005   top         global route        -84.4     -907.9      +3.9       62,401    n/a     n/a         trial, 24 um channels
   006a  top         global route        -41.8     -228.9      -7.8       51,429    n/a     34,482      0.65, figures after tree
   006b  top         global route        -224.2    -2,584.7    +12.3      27,791    n/a     36,723      0.45, figures after tree
   006c  top         routed, GDS         -863.2    -121,696.3  -172.8     n/a       20,154  36,723      trial, three router passes
   007   top         placed, repaired    +2.4      0           -9.6       49,038    n/a     20,610      voter by bytes, 12 um
   008a  top         clock tree          +1.4      0           +17.6      n/a       n/a     26,199      column voter, 12 um
   008b  top         global route        -994.6    -119,619    -184.4     38,054    n/a     26,199      after tree, 12 um
   008c  top         routed, GDS         -786.0    -86,574     -192.7     n/a       13,669  26,199      three router passes, 12 um
   009a  top         global route        -37.7     -185.0      +7.6       49,642    n/a     26,305      seeds, after tree
   009b  top         global route        n/a       n/a         n/a        190,895   n/a     n/a         fences
   009c  top         global route        -181.7    -3,242.0    -27.3      211,296   n/a     26,797      fences, after tree
   009d  top         global route        -1.3      -4.2        -0.1       35,551    n/a     23,579      HB cells, after tree
   009e  top         global route        -2.3      -2.6        +8.4       32,198    n/a     23,325      HB, seeds, after tree
   009   top         routed, GDS         -1,139.3  -148,500    -52.0      40,088    24,475  22,848      three passes, 12 um
   010a  top         global route        -36.4     -460.5      +8.1       40,335    n/a     22,562      column winner, after tree
   010b  top         global route        +0.5      0           +3.9       45,261    n/a     27,629      fingerprint copies
   010   top         global route        -30.2     -390.2      +7.0       48,806    n/a     26,429      both, after tree
   010c  top         global route        -39.1     -162.7      -42.0      60,057    n/a     26,677      both, density 0.65
   010d  top         global route        -7.8      -19.6       +6.0       47,130    n/a     27,032      both, no start positions
   010e  top         global route        -12.4     -68.1       -8.5       49,946    n/a     27,237      both, 0.65, overflow 0.15
   011   top         routed, GDS         -1,239.1  -201,600    -73.9      47,290    27,304  23,063      east margin, freeze
   012a  top         grid trials (011)   n/a       n/a         n/a        n/a       n/a     n/a         drop 4.07/4.49 to 2.64/2.56%
   012   top         routed, GDS         -1,478.3  -226,300    -46.9      47,736    26,152  23,074      M7, M8 at 5.4 um
   013   top         routed, GDS         -1,234.8  -207,300    -52.3      48,017    27,364  23,059      row-end straps fixed
   014a  top         global route        -686.3    n/a         -223.4     5,023     n/a     23,129      spine 16 um
   014b  top         global route        -164.2    n/a         -15.6      1,061     n/a     22,390      spine 18 um
   014c  top         global route        -18.9     n/a         -11.8      279       n/a     22,329      spine 19 um
   014d  top         global route        -80.6     n/a         -14.9      0         n/a     22,228      spine 20 um
   014e  top         global route        -43.0     n/a         +6.8       0         n/a     22,553      spine 28 um
   014f  top         global route        -49.1     n/a         +1.5       0         n/a     22,018      spine 36 um
   014g  top         global route        -1,320.1  n/a         -115.5     51,207    n/a     24,731      order bits, 12 um
   014h  top         global route        -1,174.3  n/a         -35.4      46,837    n/a     26,327      order bits, 0.35
   014i  top         global route        -663.7    n/a         -83.4      28,739    n/a     24,164      order bits, 16 um
   014j  top         global route        -542.1    n/a         -45.4      10,332    n/a     23,477      order bits, 18 um
   014k  top         global route        -116.6    n/a         -40.0      1,470     n/a     23,697      order bits, 20 um
   015   top         routed, GDS         -83.8     -2,314      -15.0      0         5       22,228      spine 20 um
   016p  partition   routed, GDS         +4.2      0           +14.4      0         0       24,983      tree rebuilt, all pass
   016   top         routed, GDS         -64.7     -710        pass       0         0       22,443      repair at global route
   016e  top         ECO, GDS            -35.0     -382        pass       n/a       0       22,542      31 nets open
   017a  top         routed, GDS         -72.4     -1,088      +7.1       0         0       23,760      views limit inputs, flow
   017b  top         routed, GDS         +11.4     0           +7.3       0         0       23,968      capacitance x1.2, flow
   018p  partition   routed, GDS         +3.1      0           +13.4      0         0       25,176      revised budgets, PASS
   018   top         routed, GDS         +15.3     0           +5.5       0         0       23,402      release run, OPEN
   019   top         ECO, GDS            +15.4     0           +10.0      n/a       0       n/a         ECO on 018, scratch
   020   top         ECO, GDS            +15.4     0           +10.0      0         0       23,447      release run, OPEN
   021   top         ECO, GDS            +7.3      0           +10.0      0         0       n/a         clock trial, flat
   022   top         ECO, GDS            +3.0      0           +10.0      0         0       23,479      release run, OPEN
   023   top         ECO, GDS            +7.3      0           +10.0      0         0       n/a         margins in ECO, flat
   024p  partition   routed, GDS         +3.1      0           +13.4      0         0       25,176      release 1.1, PASS
   024   top         ECO, GDS            +20.2     0           +10.0      0         0       23,351      release 1.1, OPEN
   025a  top         GR after tree       -35.2     -350.2      0.0        90,898    n/a     31,448      16 um, junction fences
   025b  top         GR after tree       -55.6     -365.7      -35.9      232,935   n/a     31,751      14 um, junction fences
   025c  top         GR after tree       -0.1      -0.1        +5.4       4,556     n/a     31,128      16 um, channel fences
   025d  top         GR after tree       -7.7      -18.3       +2.2       24,328    n/a     31,728      14 um, channel fences
   025e  top         GR after tree       -232.6    -21,020.3   -140.9     229,227   n/a     31,282      12 um, channel fences
   026a  partition   placed, repaired    +0.9      0           n/a        n/a       n/a     21,301      1.10 GHz, adder flattened
   026b  partition   placed, repaired    +23.9     0           n/a        n/a       n/a     21,958      1.10 GHz, adders apart
   026c  partition   routed, GDS         +1.8      0           -6.3       0         0       26,161      1.10 GHz, first budget set
   026d  partition   routed, GDS         +16.3     0           +12.9      0         0       26,008      1.10 GHz, match_valid apart
   026e  partition   routed, GDS         +9.4      0           +11.3      0         0       26,350      1.05 GHz, adders apart
   026f  top         GR after tree       n/a       n/a         n/a        447       n/a     n/a         1.10 GHz, copies merged
   026p  partition   routed, GDS         +15.1     0           +15.3      0         0       26,626      first release run, PASS
   026q  partition   routed, GDS         +20.6     0           +7.7       0         0       26,424      1.10 GHz, clock slew FAIL
   026   top         ECO, GDS            +11.6     0           +10.1      0         0       23,677      slew FAIL
   026r  top         ECO, GDS            +9.1      0           +10.0      0         0       23,497      1.10 GHz, mutants FAIL
   027p  partition   routed, GDS         +7.6      0           +13.4      0         0       26,829      release 1.2, PASS
   027q  partition   routed, GDS         +22.4     0           +12.0      0         0       26,474      1.10 GHz, PASS
   027   top         ECO, GDS            +17.4     0           +9.6       0         0       23,800      release 1.2, OPEN
   027r  top         ECO, GDS            +6.5      0           +10.0      0         0       23,822      1.10 GHz, OPEN
   028p  partition   routed, GDS         +7.6      0           +13.4      0         0       26,829      release 1.3, PASS
   028q  partition   routed, GDS         +22.4     0           +12.0      0         0       26,474      1.10 GHz, PASS
   028   top         ECO, GDS            +17.4     0           +9.6       0         0       23,800      frozen top, OPEN
   028r  top         ECO, GDS            +6.5      0           +10.0      0         0       23,822      1.10 GHz frozen, OPEN
   028e  top         MIN_VOTES ECO       +13.8     0           +8.7       0         0       23,862      release 1.3, OPEN
   028f  top         MIN_VOTES ECO       +6.5      0           +9.8       0         0       23,884      1.10 GHz, OPEN
   029a  partition   routed, GDS         +20.2     0           +16.4      0         n/a     26,792      gates to a nearer leaf
   029b  partition   routed, GDS         +5.1      0           +16.0      0         n/a     26,784      padding to the target
   029c  partition   routed, GDS         +16.1     0           +15.9      0         n/a     26,796      padding below a ceiling
   029g  top         GR after tree       +26.0     0           +9.5       0         n/a     n/a         MIN_VOTES RTL, columns
   030   top         routed, GDS         +1.3      0           +10.0      0         0       n/a         stopped; 1.10 GHz GR failed
   031p  partition   routed, GDS         +13.4     0           +15.9      0         0       26,796      release 1.4, PASS
   031q  partition   routed, GDS         +14.3     0           +11.2      0         0       26,477      1.10 GHz, PASS
   031   top         ECO, GDS            +15.8     0           +10.0      0         0       23,711      release 1.4, electrical FAIL
   031r  top         ECO, GDS            +16.7     0           +10.1      0         0       23,725      1.10 GHz, OPEN
   032a  top         ECO on 031          +15.9     0           +10.0      n/a       n/a     n/a         one round
   032b  top         ECO on 031          +15.9     0           +10.0      n/a       n/a     n/a         two rounds
   032c  top         ECO on 031          +26.2     0           +9.8       n/a       n/a     n/a         two rounds, d02ea98
   032d  top         ECO on 031          -16.1     -29.8       +10.0      n/a       n/a     n/a         1.10 GHz, one round
   032e  top         ECO on 031          +2.1      0           +10.0      n/a       n/a     n/a         1.10 GHz, two rounds
   032f  top         ECO on 031          +25.7     0           +10.0      n/a       n/a     n/a         1.10 GHz, d02ea98
   033p  partition   routed, GDS         +13.4     0           +15.9      0         0       26,796      release 1.4, PASS
   033q  partition   routed, GDS         +14.3     0           +11.2      0         0       26,477      1.10 GHz, PASS
   033   top         ECO, GDS            +23.1     0           +10.0      0         0       23,938      release 1.4, OPEN
   033r  top         ECO, GDS            +25.7     0           +10.0      0         0       23,829      1.10 GHz, OPEN
   034p  partition   routed, GDS         +13.4     0           +15.9      0         0       26,796      release 1.5, PASS
   034q  partition   routed, GDS         +14.3     0           +11.2      0         0       26,477      1.10 GHz, PASS
   034   top         tree, GR stopped    n/a       n/a         n/a        6 gcells  n/a     n/a         EST-0005, both grades
   035a  top         GR on 034           n/a       n/a         n/a        0         n/a     n/a         50 iterations, GRT-0228
   035b  top         GR on 034           -622.6    -20,753     -267.6     0         n/a     n/a         12% on M4 to M7
   035c  top         GR on 034           -687.0    n/a         -139.0     0         n/a     n/a         full routes, 1.05 GHz
   035d  top         GR on 034           -664.7    n/a         -155.2     0         n/a     n/a         full routes, 1.10 GHz
   036   top         ECO, GDS, trial     +7.5      0           +9.9       0         1       n/a         no GR repair, not signed
   036r  top         ECO, GDS, trial     -52.9     n/a         +9.5       0         1       n/a         1.10 GHz, not signed
   038a  top         GR on 034           -740.0    -25,613     -249.9     0         n/a     n/a         partition adjustments
   038b  top         GR on 034           +26.0     0           +9.3       0         n/a     n/a         top adjustments
   038c  top         GR on 034           +15.4     0           +1.6       0         0       n/a         1.10 GHz, DR trial
   038p  partition   routed, GDS         +13.4     0           +15.9      0         0       26,796      release 1.5, PASS
   038q  partition   routed, GDS         +14.3     0           +11.2      0         0       26,477      1.10 GHz, PASS
   038   top         ECO, GDS            +20.3     0           +10.0      0         0       23,893      release 1.5, OPEN
   038r  top         ECO, GDS            +25.7     0           +10.0      0         0       24,074      1.10 GHz, OPEN
   039a  top         ECO on 038          +25.5     0           +10.0      0         0       24,142      1.10 GHz, 50 ps margin
   039p  partition   routed, GDS         +13.4     0           +15.9      0         0       26,796      release 1.5, PASS
   039q  partition   routed, GDS         +14.3     0           +11.2      0         0       26,477      1.10 GHz, PASS
   039   top         ECO, GDS            +28.8     0           +10.1      0         0       24,676      release 1.5, OPEN
   039r  top         ECO, GDS            +25.5     0           +10.0      0         0       24,142      1.10 GHz, OPEN
   ====  ==========  ==================  ========  ==========  =========  ========  ======  ==========  ======================

2 Pictures
==========

``img/partition_place.png`` and ``img/top_place.png`` show the placed levels
of runs 001 and 002. ``img/partition_route.png`` and ``img/top_route.png``
showed the routed partition and top of run 018 (release 1.0), drawn from their final DEFs by
``make images`` (cells in blue, SRAMs and partitions in grey, global-route
overflow in red where the last global route left any). ``img/top_cts.png``
shows the top after its clock tree (run 004b). ``img/top_010_gr.png`` shows
run 010b after global route at 12 um, ``img/top_014_v12_gr.png`` and
``img/top_014_s20_gr.png`` show runs 014g and 014d after global route, and
``img/top_015_route.png`` the routed top of run 015, and
``img/top_route_017.png`` the routed top of run 017b. Runs 017a and 017b
give the flow's own figures on extracted parasitics; neither was signed off.
``img/top_clock_018.png`` and ``img/top_clock_021.png`` show the top's
routed clock nets of run 018 and of run 021's trial B3 (``flow/image.py
--clock``), and ``img/top_route_021.png`` the routed top of that trial.
Runs 021 and 023 give flat timing's figures (``flow/flat_timing.tcl``) for
the whole design; neither was signed off. ``img/top_clock_023.png`` shows
the clock nets of run 023. ``img/partition_route.png``,
``img/top_route.png`` and ``img/top_clock.png`` are now the pictures of
the release run of release 1.1, run 024. ``img/top_025c_gr.png``,
``img/top_025e_gr.png`` and ``img/top_025a_gr.png`` show runs 025c, 025e
and 025a after the tree, with their global-route overflow in red. Runs 025a
to 025e give the flow's figures after the tree, on placement parasitics.
Runs 026a to 026f give the flow's own figures on extracted parasitics once
routed. ``img/partition_route.png``, ``img/top_route.png`` and
``img/top_clock.png`` are now the pictures of the 1.05 GHz grade of release
1.2's release run, run 027, and ``img/partition_route_1100.png``,
``img/top_route_1100.png`` and ``img/top_clock_1100.png`` those of its
1.10 GHz grade.
``img/top_eco.png`` and ``img/top_eco_1100.png`` show the ECO'd top of
release 1.3's release run, run 028, at each grade, with the cells that the
functional ECO added ringed in red (``flow/eco_image.py``). The other
pictures of run 028 equal those of run 027. ``img/top_029_gr.png`` shows the
1.05 GHz top of run 029's trial at global route. ``img/partition_route.png``,
``img/top_route.png`` and ``img/top_clock.png`` and their ``_1100`` versions
were the pictures of release 1.4's first release run, run 031.
``img/top_route.png``, ``img/top_clock.png`` and their ``_1100`` versions
are now those of run 033, and the partition's pictures, whose layout run
033 repeats exactly, stay those of run 031. Runs 034 and 035 give the global-route stage's own figures on
global-route parasitics, and no picture was drawn of them.
``img/top_036_route.png`` shows the routed 1.05 GHz top of run 036's
trial, and its figures are the flow's final report, not sign-off's. Runs 038a to 038c give the global-route stage's own figures on
global-route parasitics (trial 038a). ``img/top_route.png``,
``img/top_clock.png`` and their ``_1100`` versions are now those of
release 1.5's release run, run 039, and the partition's pictures, whose
layout runs 038 and 039 repeat exactly, stay those of run 031. Run 039a
gives the flow's own final figures of trial 039a on extracted parasitics;
it was not signed off.
