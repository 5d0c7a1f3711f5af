.. ============================================================================
.. index.rst : table of flow runs
.. ============================================================================

=====================
Norite-MDU flow runs
=====================

Every run that decided something is listed below, with the stage it reached
and its main figures. Setup figures are at SS and hold figures at FF, both
with 5% derates and the specification's uncertainty. A dash marks a figure
that the run did not reach. Each run has a record of its own in this folder.

===== ========================= =========== ========== ========== ========= ========== ====== =============== ===========
Run   Purpose                   Stage       WNS (ps)   TNS (ns)   Hold (ps) Overflow   DRC    Cells           Area (um2)
===== ========================= =========== ========== ========== ========= ========== ====== =============== ===========
001   first synthesis           synthesis   -363       -22.9      --        --         --     48,720          9,315
002   first placement           placement   -1,532     -520.6     -6.8      --         --     45,055          7,327
003   after RTL timing fix      placement   -127.7     -7.1       -6.8      --         --     45,220          7,383
004   partial-result change     placement   -41.3      -0.41      -5.8      --         --     45,418          7,414
005   ENTRIES 30, port paths    placement   -2.5       -0.0025    -6.8      --         --     43,583          7,053
006   clock tree, global route  global rt.  -226.0     -38.4      +4.0      0          --     52,128          --
007   40-sink leaves (trial)    clock tree  -134.6     -8.56      -20.0     --         --     51,395          --
008   hold guard                global rt.  -72.5      -19.9      -58.6     0          --     50,726          --
009   port-capture branches     global rt.  -75.1      -21.1      -23.4     0          --     50,848          --
010   route capacity by layer   routing     -57.9      -4.89      -17.7     0          0      50,954          --
011   sign-off of run 010       sign-off    -49.3      -2.14      -18.0     0          0      50,954          7,864
012   port buffers, skew        global rt.  -39.5      -1.15      -7.4      0          --     51,585          7,862
013   route, ECO, sign-off      sign-off    -23.1      -0.29      -13.0     0          0      51,585          7,862
014a  leaf drivers, ICGx2       clock tree  -30.0      -0.65      -0.7      --         --     --              --
014b  leaf drivers, ICGx4       clock tree  -27.2      -0.42      -1.0      --         --     --              --
014   leaf drivers, sign-off    sign-off    -15.3      -0.11      -7.4      0          0      50,438          7,772
015   scan enable at grt        global rt.  -24.5      -0.34      -14.8     --         --     --              --
016   hold mend, ECO (trial)    global rt.  -24.5      -0.36      +13.5     0          --     --              --
017   release 1.0, sign-off     sign-off    -25.4      -0.18      +6.2      0          0      50,437          7,785
018a  skew only (trial)         global rt.  -30.3      -5.14      +6.8      0          --     --              --
018c  branch balance (trial)    global rt.  -92.5      -0.59      +8.9      0          --     --              --
018d  setup after hold (trial)  global rt.  -22.6      -0.29      +7.5      0          --     --              --
018   balance, sign-off         sign-off    -5.1       -0.01      +3.7      0          0      50,720          7,887
019a  ECO, no guard, on 018     ECO route   -11.9      -0.12      --        0          0      --              --
019   sink slew bound, sign-off sign-off    -17.6      -0.26      +4.1      0          0      50,690          7,886
019b  guarded ECO on 019        ECO route   -5.2       -0.008     +2.2      0          0      50,715          7,891
020   release, stopped          clock tree  -20.9      -0.13      -19.2     --         --     --              --
021a  ECO round 1, copy          sign-off    -4.0       -0.004     +4.8      0          0      --              --
021   ECO rounds, sign-off      sign-off    +7.6       0          +5.6      0          0      50,758          7,894
022   release from empty        sign-off    -7.6       -0.016     +2.9      0          1      50,716          7,888
022b  4781a91 on 022's route    sign-off    +6.9       0          +4.9      0          1      50,760          7,893
024   release from empty        sign-off    +1.2       0          +5.7      0          0      50,737          7,891
024b  024 after DRC ECO         sign-off    +1.1       0          +5.5      0          0      50,737          7,891
025   f85855b from empty        route       -10.2      -0.054     +14.1     0          --     --              --
025b  capture skew on 025       sign-off    +1.2       0          +5.9      0          0      --              --
===== ========================= =========== ========== ========== ========= ========== ====== =============== ===========

Synthesis figures have ideal clocks and no wires. Placement figures use
placement parasitics and ideal clocks, and their hold column is at SS. Clock tree and global
route figures use placement or global-route parasitics and the built clock
tree, with hold at FF. Cell
counts leave out taps and macros, and the area is that of the standard cells.
Run 024's DRC column is the deck's; its one marker is sign-off's routing
check (Corner Spacing on M2), which run 024b's reroute cleared. Run 025's
row is at global route (its hold column at FF), the run stopped before its
ECO stage; run 025b's routing marker is run 024's, not cleared.
