==========================================================
First pass of the 1.0 GHz grade (S4, G1): closed as built
==========================================================

Runs S4 and G1 built the 1.0 GHz grade from the layout inputs of commit
4a71dff in the working folder: synthesis at 1.0 ns (S4, ``make synth-1ghz``),
then every stage to GDS (``make gds-1ghz THREADS=8``), and the whole sign-off
of ``signoff/whitefish_rbin_1ghz.toml``. The sign-off run came in two parts,
because its first start found the functional mode declared twice (the
shared part of the configuration still held the 800 MHz modes) and the GDS
missing. After commit 29c3455 moved the modes into each level's
configuration, the thirteen checks that had not run were run again on the
same layout with ``--only``. Every check passed but ``record``, which needs
the grade's first row in ``signoff.csv`` and is written by the release run.
The project's own checks all passed. Report lines are in
``excerpts/signoff_g1.txt``. The release run of commit f010bf4 repeats the
whole run in one piece (``release_1_2.rst``).

No step needed a fix. The plan expected the worst path of run F6, from the
template's position register into the loop stage, at about -140 ps at 1.0 ns,
and asked for register duplication, placement of each engine beside its
buffers and SLVT on the paths that need it. None of that was needed, so the
grade has no RTL patch and no change of the floorplan or flow settings.

Synthesis (S4)
==============

Synthesis at 1.0 ns with the update's don't-use list gave 63,025 cells,
23,271 of them registers, against 63,325 at 1.25 ns. Its own estimate missed
the clock by 60 ps, on a path from ``ac_ready`` into the CTU counter
(``tools/logs/synth_1ghz.txt``). A build at a higher effort rated no better
and was not kept.

.. table:: Cells of the grade by unit (synthesis at 1.0 ns)

   ===================  ======  ======  ========  ======
   Unit                 Cells   Flops   Area um2  Macros
   ===================  ======  ======  ========  ======
   engines              44,636  16,092  7,596.6   0
   distributor          2,213   865     399.4     0
   merger               5,482   2,546   1,048.9   0
   counters             320     82      48.5      0
   regs                 264     101     44.3      0
   crossings            205     91      38.0      0
   coefficient buffers  4,920   2,096   875.1     8
   bin buffers          2,768   1,384   537.6     4
   top level            2,217   14      208.4     0
   total                63,025  23,271  10,796.9  12
   ===================  ======  ======  ========  ======

Placement
=========

On the released floorplan the scan netlist starts at 52.01% of the area that
the L leaves free of macros and halos (12,493 of 24,020 um2), against the
grade's ceiling of 60%, and the placed cells fill 53.5%. The floorplan check
fails on a copy of the netlist with every standard cell counted twice::

   FAIL  starting utilization over the L less macros and halos  104.02% (24986.6 of 24020.3 um2; at most 60.00% in the given outline)

With ideal clocks, the updated layer RC and no timing repair yet, the worst
setup path at SS after placement had +3.8 ps, from ``core_rst_n`` through
its gating to ``rc_valid`` at the 170 ps arrival, and the loop registers kept
+133.8 ps. Placed timing was therefore within the 5% of the period that the
plan asks before the clock trees, and the flow went on.

Clock trees and routing
=======================

.. table:: The flow's own timing at each stage (SS setup, FF hold), with the updated layer RC

   =======  ========  ========  =========  ======  ==============
   Stage    Setup     Hold FF   Loop       Cells   SLVT of cells
   =======  ========  ========  =========  ======  ==============
   4_cts    +7.3 ps   +9.9 ps   +188.3 ps  73,733  1.7%
   5_1_grt  +21.8 ps  +10.3 ps  +193.3 ps  75,790  2.2%
   6_final  +31.5 ps  +6.9 ps   +199.4 ps  75,790  2.2%
   =======  ========  ========  =========  ======  ==============

Global routing ended with no overflow, at 20.30% of the resources. Detailed
routing left the 518 markers of every earlier run at the ``ac_`` pins against
the notch and nothing else. The GDS merge ran with the kit's cells.

``make path_classes-1ghz`` gives the worst setup path of each class of the
plan in the flow's final timing at SS (ps):

.. table:: Worst path of each class, flow's final timing at SS

   ===========================  =======  ===========================================================
   Class                        Slack    Path
   ===========================  =======  ===========================================================
   core_rst_n gating            +31.5    ``core_rst_n`` to ``rc_valid``
   queue and fetch              +43.3    engine 1 queue ``rd_ptr[1]`` to fetch ``rd_addr[2]``
   ac_ready into the merger     +43.3    ``ac_ready`` to the enable of a skid entry's clock gate
   template position to loop    +48.5    engine 2 template ``pos[11]`` to loop ``t[33]``
   merger to ``ac_``            +142.5   ``u_merger.ac_data[237]`` to ``ac_data[237]``
   loop itself                  +199.4   engine 3 ``pass1_mode`` to ``budget[10]``
   ``q_`` inputs                +236.5   ``q_tu_log2zh[1]`` to the distributor's header
   ===========================  =======  ===========================================================

The template path that set F6's figure now runs from the position register
through an inverter and an SLVT ``INVx3`` that repair placed for a fanout of
34, into the loop stage's adder chain. It keeps +48.5 ps because synthesis
and repair worked against 1.0 ns from the start. Its capture flop's clock
arrives 55.7 ps before its launch flop's, so the tree costs it more than the
logic.

Sign-off
========

.. table:: Sign-off's slack of the grade (ns)

   =====  =================  =================  ==================  ==================
   Mode   Setup SS           Hold SS            Setup FF            Hold FF
   =====  =================  =================  ==================  ==================
   func   +0.0526            +0.0298            +0.0965 (output)    +0.0069
   shift  +4.751             +0.0298            +4.841              +0.0069
   =====  =================  =================  ==================  ==================

The worst setup path at SS runs from ``ac_ready`` (440 ps budget) to the
enable of a merger skid entry's clock gate, at +52.6 ps. The worst hold, at
FF in both modes, is a scan connection between neighbouring flops, at
+6.9 ps, as at 800 MHz. The reset gating that finding R22 is about meets
its budgets at every corner, with the reset arriving at 170 ps:

.. table:: core_rst_n to the gated outputs, sign-off's setup slack (ps)

   ======  ======  ============  ===========  ============
   Mode    Corner  ``rc_valid``  ``q_ready``  ``ac_valid``
   ======  ======  ============  ===========  ============
   func    SS      +67.5         +103.4       +161.9
   func    TT      +86.2         +157.0       +218.2
   func    FF      +96.5         +186.6       +250.1
   shift   SS      +8,897.5      +8,933.4     +8,991.9
   ======  ======  ============  ===========  ============

Every corner was extracted with the update's rules, as the ``corners`` check
notes for each: "SS takes the project's own build/1ghz/kit/rcx_patterns.rules
as given", and the same for TT and FF. The ``frozen`` check compared the
grade's DEF with the released ECO level's and found 0 changes of ports, pins,
pin order and outline. The bench at 1.0 ns gave 4.0003 G levels/s with no
``q_ready`` drop, and none in ``large_small`` and no stall in
``long_short``, so the four goals of the grade passed.

The project's own checks on the grade all passed: the floorplan check above
(8 passed), the four-state reset simulation at 1.0 ns (12 passed), the scan
shift through the eight chains (2,909 flops in seven, 2,908 in one, every
bit returned), the clock report, and the banned-instance count with the
update's list::

   PASS  no banned instance                           0 of 75790 instances

Before and after
================

.. table:: The 800 MHz levels of run F6 against the grade in G1

   =================================  ============  ============  ============
   Figure                             F6 frozen     F6 ECO        G1 grade
   =================================  ============  ============  ============
   core_clk period                    1,250 ps      1,250 ps      1,000 ps
   kit                                as installed  update by     update from
                                                    ECO           synthesis
   synthesized cells                  63,325        63,325        63,025
   standard-cell instances            75,667        75,667        75,790
   cell area (um2)                    13,717        13,717        13,768
   starting utilization               51.99%        --            52.01%
   setup WNS, func at SS              +110.7 ps     +100.3 ps     +52.6 ps
   setup TNS at SS                    0             0             0
   hold, func and shift at FF         +5.0 ps       +5.5 ps       +6.9 ps
   hold, func and shift at SS         +24.3 ps      +23.8 ps      +29.8 ps
   scan shift setup at SS             +4.77 ns      +4.76 ns      +4.75 ns
   global routing overflow            0             --            0
   router's markers at the notch      518           518           518
   DRC deck, judged markers           0             0             0
   static IR drop, VDD                1.10%         1.10%         1.37%
   static IR drop, VSS                1.05%         1.05%         1.30%
   core_clk skew at SS                33.1 ps       33.8 ps       34.7 ps
   core_clk insertion delay at SS     251.4 ps      257.3 ps      258.8 ps
   SLVT share of cells                0.7%          0.7%          2.2%
   banned instances                   3             0             0
   power, sustained workload (TT)     82.4 mW       82.5 mW       102.7 mW
   throughput                         3.2002        3.2002        4.0003
                                      G levels/s    G levels/s    G levels/s
   =================================  ============  ============  ============

Slack, skew, insertion delay, IR drop, power and DRC are sign-off's. The IR
drop and the power rise with the clock and with the SRAM power of the grade's
limits (3.75 and 6.25 mW a macro, against 3 and 5). The SLVT share is the
flow's count at its final report.

What was not checked
====================

* The ``record`` check could not run in G1, because ``signoff.csv`` had no
  row of the grade yet. The release run writes it.
* G1's sign-off ran in two parts on one layout, not in one run. The release
  run is the whole run.
* The DRC deck judged its 107 windows of seed 0. The notch windows were not
  drawn again for the grade.
