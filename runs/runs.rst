====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS) in the func mode, in ps. Hold is at the fast corner (FF) once a
clock tree exists. Area is the standard-cell area in um2. A record of each run
is in this folder, named in the last column.

.. table:: Runs

   ===  =======  ================  ======  ===  ====  ========  =======  ======  ==============
   Run  Commit   Stage reached     WNS     TNS  Hold  Overflow  DRC      Area    Record
   ===  =======  ================  ======  ===  ====  ========  =======  ======  ==============
   S1   a58602f  synthesis         (+3)    --   --    --        --       10,053  synthesis.rst
   P1   deb07b4  global placement  +30.5   0    --    --        --       11,640  placement.rst
   F1   a9a785b  GDS and sign-off  +151.2  0    +5.2  3         0 (518)  12,841  signoff_f1.rst
   I1   36d6f56  GDS and IR check  --      --   --    2         --       --      ir.rst
   F2   7258576  GDS and sign-off  +100.5  0    +7.2  2         0 (518)  12,918  signoff_f2.rst
   S2   84d9263  synthesis         (+14)   --   --    --        --       10,746  synthesis.rst
   F3   af113d9  GDS and sign-off  +126.9  0    +7.5  3         0 (518)  13,765  signoff_f3.rst
   F4   a2da8fe  ECO and sign-off  +125.3  0    +7.9  --        0 (518)  13,765  signoff_f4.rst
   S3   aac1a76  synthesis         (-12)   --   --    --        --       10,791  synthesis.rst
   F5   a5ab308  GDS and sign-off  +139.2  0    +8.2  0         0 (518)  13,696  signoff_f5.rst
   F5e  a5ab308  ECO and sign-off  +131.5  0    +8.4  --        0 (518)  13,696  signoff_f5.rst
   R1   a5ab308  release runs      +139.2  0    +8.2  0         0 (518)  13,696  release_1_0.rst
   F6   e06f9fb  GDS and sign-off  +110.7  0    +5.0  0         0 (518)  13,717  signoff_f6.rst
   F6e  e06f9fb  ECO and sign-off  +100.3  0    +5.5  --        0 (518)  13,717  signoff_f6.rst
   R2   e06f9fb  release runs      +110.7  0    +5.0  0         0 (518)  13,717  release_1_1.rst
   S4   4a71dff  synthesis, 1 GHz  (-60)   --   --    --        --       10,797  signoff_g1.rst
   G1   4a71dff  GDS and sign-off  +52.6   0    +6.9  0         0 (518)  13,768  signoff_g1.rst
   R3   f010bf4  release runs      +52.6   0    +6.9  0         0 (518)  13,768  release_1_2.rst
   V1   d2238e9  ECO and sign-off  +100.3  0    +5.5  --        0 (518)  13,731  signoff_v1.rst
   V2   d2238e9  ECO and sign-off  +48.5   0    +6.9  --        0 (518)  13,782  signoff_v1.rst
   R4   7359aff  release runs      +100.3  0    +5.5  --        0 (518)  13,731  release_1_3.rst
   V3   ef524a5  ECO and sign-off  +100.3  0    +5.4  --        0 (518)  13,732  signoff_v3.rst
   V4   ef524a5  ECO and sign-off  +47.4   0    +6.9  --        0 (518)  13,783  signoff_v3.rst
   R5   491d215  release runs      +100.3  0    +5.4  --        0 (518)  13,732  release_1_4.rst
   ===  =======  ================  ======  ===  ====  ========  =======  ======  ==============

The synthesis slack in parentheses is synthesis's own layout estimate. The
placement area is that of the scan netlist, which sets the outline. F1's
figures are sign-off's, on the extracted layout: hold in the func mode at FF
(in F1 the shift mode missed by 120.2 ps), overflow as tracks over the adjusted
capacity at the end of global routing, and DRC as sign-off's deck with the
router's own markers in parentheses. F3 is the first run that printed
SIGNOFF PASS. F4's row is the ECO level, on the frozen level's routing with
the raised wire capacitance, and F5e is the same for run F5. F5 is the first
run on the outline of the restated freeze, and the first whose global routing
ends with no overflow. R1 is the release of F5's commit: the views and both
levels' release runs, whose frozen-level figures it lists. F6 is the first run
whose frozen flow takes the installed kit's cell list (plan review finding
R21), and F6e the first ECO level that changed cells and was signed off. R2
is release 1.1, the release of F6's commit, listed as R1 is.
S4 and G1 are the 1.0 GHz grade, whose slack is against 1,000 ps and whose
wires carry the kit update's raised capacitance from synthesis on. G1's
sign-off ran in two parts on one layout (``signoff_g1.rst``). R3 is release
1.2, which rebuilt all three levels and signed each off in one run; its row
lists the grade's figures, and the 800 MHz levels' equal R2's. V1 and V2
are the STATUS.IDLE functional ECO on the routed databases of the released
kit-update level and grade, each row that revised level's whole sign-off.
R4 is release 1.3, which rebuilt all five levels and signed each off in one
run; its row lists the revised 800 MHz level's figures, which equal V1's, as
the revised 1.0 GHz level's equal V2's and the released levels' R3's. Its
release runs passed on all five levels, the grade's last, from a clean
clone of 7e6f83f with the same inputs. V3 and V4 are the revised levels again, with
the two RTL repairs in the same functional ECO, each row that level's whole
sign-off. R5 is release 1.4, which rebuilt all five levels from a clean
clone and ran the release run of each; its row lists the revised 800 MHz
level's figures, which equal V3's.

W1 is not a run of the flow and has no row. It ran 1,000 other draws of the
sustained workload on the bench at commit 68ec4ae, at both periods and on
both the released and the patched RTL, and counted the draws that stall
(``workload_draws.rst``).
