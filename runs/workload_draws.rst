=======================================
Run W1: draws of the sustained workload
=======================================

The bench's ``workload`` run is one draw of the workload generator in
``tests/gen_cases.py``, and it runs with ``q_ready`` high throughout. Run W1
drew the same workload 1,000 more times at commit 68ec4ae to see how often
another draw stalls. For draw n the generator's two seeds, 1001 for the TUs
and 1011 for the ``large_small`` stretches, were replaced by 7,000,000 + n and
9,000,000 + n, for n from 1 to 1,000. Each draw was written as the
``workload`` case by the generator's own case writer, with the words that the
model expects, and run by the testbench's ``workload`` run (``+seed=1``) with
``q_valid`` and ``ac_ready`` held at 1, at ``core_clk`` periods of 1.25 and
1.0 ns. All 1,000 ran on ``rtl/`` with the released bench, and again on the
RTL and bench with the functional ECO's patches applied (``eco/idle``).

Every one of the 4,000 runs printed BENCH PASS, so no word was wrong or lost.
20 draws stalled, the same 20 with the same stall cycles in all four sets. Over
the 1,000 draws the bench offered 12,757,696 beats and ``q_ready`` was low in
295 cycles, so the block took 0.99998 of the beats offered. The draws hold
12,688 to 12,896 beats, with 0% to 28% of them in TUs with a side of 64
(median 11.9%).

.. table:: Draws that stalled (run W1)

   ====  ======  =================  ======  ======  ==========  =======  =========
   Draw  Beats   Beats in TUs       Stall   Beats   G levels/s  Waiting  TUs after
                 with a side of 64  cycles  taken   at 800 MHz  TU       a stretch
   ====  ======  =================  ======  ======  ==========  =======  =========
   543   12,736  16.1%              50      0.9961  3.1877      32x32    1
   978   12,688  14.1%              44      0.9965  3.1892      64x32    1
   511   12,864  13.9%              33      0.9974  3.1921      32x64    2
   169   12,704  4.0%               33      0.9974  3.1920      32x32    2
   734   12,688  22.2%              28      0.9978  3.1932      32x32    2
   856   12,832  18.0%              24      0.9981  3.1943      32x32    1
   886   12,720  12.1%              17      0.9987  3.1960      32x32    3
   167   12,704  10.1%              17      0.9987  3.1960      32x32    3
   574   12,736  14.1%              13      0.9990  3.1970      32x32    3
   911   12,736  8.0%               12      0.9991  3.1972      32x32    18
   964   12,688  12.1%              3       0.9998  3.1995      32x32    1
   828   12,688  24.2%              3       0.9998  3.1995      32x64    2
   46    12,848  13.9%              3       0.9998  3.1995      32x32    1
   310   12,896  15.9%              3       0.9998  3.1995      32x32    2
   192   12,704  12.1%              3       0.9998  3.1995      32x32    2
   987   12,720  14.1%              2       0.9998  3.1997      64x64    5
   826   12,704  16.1%              2       0.9998  3.1997      64x32    1
   407   12,752  14.1%              2       0.9998  3.1997      32x32    1
   231   12,864  13.9%              2       0.9998  3.1998      32x32    1
   158   12,736  20.1%              1       0.9999  3.2000      32x32    5
   ====  ======  =================  ======  ======  ==========  =======  =========

At 1.0 ns each of these draws stalled for the same cycles, the worst giving
3.9847 G levels/s. Every stall begins on the third beat of a TU whose coded
region is 32x32, the waiting TU of the table, counted from the last TU of
the nearest ``large_small`` stretch before it. In 19 of the 20 draws it is
one of the first five TUs after the stretch, and a 64x64 TU lies among the
40 TUs before it. Draw 543 shows the pattern. A 64x64 TU with its last
position at (28, 20) and a 16x32 TU come just before the first stretch,
whose two 32x32 TUs and 24 8x8 TUs then hold the engines, and the
32x32 TU after the stretch, with its last position at (18, 1), waits for 50
cycles. In draw 911 the waiting 32x32 TU comes 18 TUs after a stretch, with
no TU with a side of 64 among the 40 before it. Large TUs close together use
up the engines' margin, as the specification's Throughput section gives.

The stall cycles are the bench's own ``q_ready_drops`` figure, and the rate
its ``gcoeff_per_s`` figure. The TU at each stall was found with a copy of
the bench that printed the cycle and the TU count at each low cycle of
``q_ready``. Neither that copy nor the script that drew and ran the 1,000
draws is kept, and W1 is not among the bench's runs or the own checks, so
no sign-off run repeats it.
