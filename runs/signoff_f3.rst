=================================
Third whole sign-off (F3): passed
=================================

Run F3 took commit af113d9 from a clean clone through ``make signoff
RECORD=1 THREADS=6``: every stage to GDS (5 minutes), the whole sign-off run
(56 minutes on 6 threads, beside a CI run) and the project's own checks. The
verdict is SIGNOFF PASS, and the project's own checks (floorplan and scan
targets, four-state reset simulation, scan shift through all eight chains,
clock report) passed too. The checks and their notes are in
``excerpts/signoff_f3.txt``, and the figures are recorded in ``signoff.csv``.

What changed since F2
=====================

The RTL changed for plan review finding R15. Each engine's pair of
coefficient buffers now queues up to eight TUs, placed at bases aligned to
their size, and the distributor weighs the queued work of each engine (runs
S2 in ``synthesis.rst``). The bench gained the ``large_small`` run, checks of
the configuration after short and overlapping resets (R16 to R18), a check
of the beat count of sub-block-transform TUs (R19), and a latency check of an
isolated TU. The sustained workload now holds three stretches of large TUs
followed by many small ones. Constraints, floorplan and flow settings are
those of F2.

Result
======

.. table:: F2 against F3

   ================================  ==================  ==================
   Figure                            F2 (7258576)        F3 (af113d9)
   ================================  ==================  ==================
   standard cells after synthesis    59,196              62,559
   cell area at sign-off (um2)       12,918              13,765
   utilization, placed               51.5%               57.8%
   worst setup, func at SS           +100.5 ps           +126.9 ps
   worst hold, both modes at FF      +7.2 ps             +7.5 ps
   scan shift setup at SS            +4.71 ns            +4.69 ns
   static IR drop, VDD and VSS       1.04%, 0.98%        1.05%, 0.98%
   core_clk skew at SS               28.8 ps             31.1 ps
   power, sustained workload         81.2 mW             82.4 mW
   throughput                        3.2003 G/s          3.2002 G/s
   routing and DRC deck violations   0                   0
   router's markers at the notch     518                 518
   ================================  ==================  ==================

The worst setup path in the func mode is the port path from ``core_rst_n``
to ``rc_valid`` (650 ps of output budget and 300 ps of input budget). The
worst register path runs from a coefficient buffer's read select into the
engine's CG registers::

   output_setup/func/SS  0.12692 ns (at least 0), core_rst_n to rc_valid
   setup/func/SS         0.14764 ns (at least 0), gen_engine[0].u_cbuf.read_sel_q$_DFFE_PP_/QN
                         to gen_engine[0].u_engine.u_fetch.gen_slot[0].level_q[206]$_DFF_P_/D
   hold/func/FF          0.007505 ns (at least 0), gen_engine[3].u_engine.u_stage...

Utilization rose by 6.3 points because the queues added about 7% of cell area
and the outline is frozen. Global routing still ended with 3 tracks of
overflow on 3 gcell edges, and detailed routing left the same 518 markers of
the router where the ``ac_`` pins meet the notch, which sign-off's routing
check and DRC deck do not find.

The stages took 5 minutes and the whole run 64 minutes. A trial run of the same
inputs in the working tree at 8 threads gave identical stage figures and
passed every check but ``record``, whose figures were still F2's.

Not run or not judged
=====================

The SRAM macros have a typical timing view and no layout, so paths through
them, their power and the IR drop are estimates, as in F2. The DRC deck ran on
107 of the die's 532 windows, and LVS traced metal to pins with no device
extraction, because the kit has no LVS deck. The kit-update ECO was not run.
