.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

=====================
Jacobsite-DIR runs
=====================

Each run that produced a figure of the documents, or decided something, is
listed in the following table. Slack is at SS with ideal clocks, 27 ps setup
uncertainty and 5% derates, in the flow's merged mode. "Cells" counts the
level's own placed cells (partitions and SRAMs excluded). A record of each
run that decided something is in this folder.

======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================
Run     Commit      Level      Stage reached      WNS (ps)  TNS (ns)     Hold (ps)  Overflow  DRC    Cells, area     Note
======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================
S1      ab62b68     jdir_bank  synthesis          -153.8    -14.97       --         --        --     61,154          registers 10,855, before any repair
S2      981b87a     jdir_top   synthesis          -52.2     --           --         --        --     65,044          RTL path fixes, record ``top-rtl-timing.rst``
P1      fd136fd     jdir_bank  detailed place     +41.6     0            +18.4      --        --     68,777, 61.1%   outline 244.08 x 117.72 um, ``bank-floorplan.rst``
P2      fd136fd     jdir_top   detailed place     -40.2     -12.02       +34.3      --        --     86,673          die 496.80 x 336.42 um, ``top-floorplan.rst``
B1      fd136fd     both       RTL testbench      --        --           --         --        --     --              9 of 11 runs pass, ``bench-first.rst``
C1      86ee876     both       early sign-off     --        --           --         --        --     --              sdc, constrained, exceptions pass at both levels
P3      9bfee58     jdir_bank  detailed place     +2.0      0            +18.3      --        --     72,670, 61.6%   after the victim fixes and the 20% output budget
P4      9bfee58     jdir_top   detailed place     0.0       0            +32.0      --        --     86,375          ``top-timing.rst``
R1      9bfee58     jdir_bank  final (routed)     +3.3      0            +5.8 (FF)  0         0      73,466, 62.0%   skew 37.4 ps SS, 560 hold buffers (0.38%)
B2      9bfee58     both       RTL testbench      --        --           --         --        --     --              10 of 11 runs pass (ecc expects the former rule)
C2      9bfee58     both       early sign-off     --        --           --         --        --     --              sdc, constrained, exceptions, grid pass at both levels
B3      da5d321     both       RTL testbench      --        --           --         --        --     --              10 of 11 pass: collisions finds victims without a region INVALIDATE
B4      9cce29a     both       RTL testbench      --        --           --         --        --     --              11 of 11 pass, coverage passes, mutants 25 and 24 of 30, ``bench-walk.rst``
T1      8e6264e+    jdir_top   clock tree         0.0       0            +5.2 (FF)  --        --     --              scratch, own tree script, routed partition views
T3      8e6264e+    jdir_top   detailed route     -77.2     -13.9        -3.5 (FF)  11,298    968    --              scratch, not converged
R2      a211e89     jdir_bank  final (routed)     +8.6      0            +7.0 (FF)  53        0      73,610, 61.9%   scan tails gated, views from routed, ``bank-signoff.rst``
C3      a211e89     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        48     --              func IR 0.265%, drc on SRAM abstracts, ``bank-signoff.rst``
C4      a211e89     jdir_bank  power, IR          --        --           --         --        --     --              shift-run IR 0.035%, ``bank-signoff.rst``
T4      7b328e6     jdir_top   global route       -250.2    -310.80      +1.0 (FF)  11,415    --     107,515         baseline of ``top-route.rst``
T9      7523836     jdir_top   detailed route     0.0       0            -2.2 (FF)  528       0      84,158          east regfile pins between M5 tracks
R3      1a1f059     jdir_top   final (routed)     0.0       0            +3.3 (FF)  528       0      84,259, 74.5%   hold repair after routing, ``top-route.rst``
B5      11b5a43     both       RTL testbench      --        --           --         --        --     --              11 of 11 pass with the new runs, ``doc/verification.rst``
M5      11b5a43     both       coverage, mutants  --        --           --         --        --     --              mutants 29 and 27 of 30, lines 99.3% and 98.9%
E1      8cb6a8e     both       equivalence        --        --           --         --        --     --              routed partition, placed top: equal, ``checks-final.rst``
E2      8cb6a8e     jdir_top   equivalence        --        --           --         --        --     --              routed top of R3: equal
F1      8cb6a8e     jdir_top   flat timing        -73.2     --           --         --        --     --              placed top, estimated wires, against -45 ps
F2      8cb6a8e     jdir_top   flat timing        -35.2     --           -956.7     --        --     --              routed top of R3, shift hold from the SDC's -to on partition pins
K1      8cb6a8e     jdir_bank  final checks       --        --           --         --        --     --              utilization 61.9%, hold buffers 0.54%, chains 902-903
K2      8cb6a8e     jdir_top   final checks       --        --           --         --        --     --              hold buffers 2.06%, channels 4.32 um, chains 990-991
K3      dec7d04     both       clock check        --        --           +513.7     --        --     --              R3 layout: skew 68.3 ps SS all clk, stagger >= 218.0 ps FF, head latch +513.7 ps
F3      dec7d04     jdir_top   flat timing        -35.2     -0.52        -2.2 (FF)  --        --     --              R3 layout, -to on partition pins read as -through: shift passes, func/capture miss
F4      268d8b8     jdir_top   flat timing        -59.5     -0.58        -2.1 (FF)  --        --     --              layouts rebuilt at 187b1a9, budgets from the flat mean: func/capture miss
F5      c98bc4d     jdir_top   flat timing        0.0       0            +5.0 (FF)  --        --     --              same layouts, budgets from the top's own reference pins: passes
C5      65c396d     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        48     --              passes but drc (SRAM abstracts), IR 0.265%, ``signoff-full.rst``
C6      dec7d04     jdir_top   whole sign-off     -3.3      --           --         --        268    --              slack, slew on pt_in[59]; drc in the regfile abstract
C7      bbe8c20     jdir_top   sign-off, part     --        --           --         --        --     --              gatesim, rebuilt, exceptions, IR at the workload
C8      12cfacb     jdir_bank  power, IR          --        --           --         --        --     --              shift run 17.28 mW, IR 0.035%
C9      bbe8c20     jdir_top   power, IR          --        --           --         --        --     --              shift run 88.08 mW, IR 1.381%
D1      51474c0     jdir_bank  drc, lvs           --        --           --         --        0      --              SRAM cells left empty in the GDS, ``top-grid.rst``
C10     187b1a9     jdir_top   power, IR          --        --           --         --        --     --              rebuilt layout: IR 6.874% VDD, 7.032% VSS at 429.3 mW
C11     187b1a9     jdir_top   slack, electrical  --        --           --         --        --     --              slew 365 ps on pt_in[59] again, from the ECO's own hold buffer
C12     187b1a9     jdir_top   drc, lvs           --        --           --         --        0      --              0 markers on 360 windows with empty SRAM and register file cells
R4      ca5873d     jdir_top   final (routed)     0.0       0            +1.4 (FF)  1,220     0      86,153, 74.6%   M7 pairs at the partition centers, 2.0 um M8/M9, ECO rounds
C13     e7fe843     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        0      --              SIGNOFF PASS, recorded in ``signoff.csv``
C16     ca5873d     jdir_top   drc, lvs           --        --           --         --        0      --              R4 layout: drc and lvs pass
C17     ca5873d     jdir_top   slack, electr.     0.0       0            +2.3 (FF)  --        --     --              R4 layout: slack and electrical pass in every mode
C18     ca5873d     jdir_top   power, IR          --        --           --         --        --     --              R4 layout: IR 2.659% VDD, 2.449% VSS at 428.9 mW
C19     ca5873d     jdir_top   shift power, IR    --        --           --         --        --     --              R4 layout: IR 0.59% VDD, 0.48% VSS at 88.15 mW, passes
C20     ca5873d     jdir_top   levels             --        --           --         --        --     --              open: the rebuilt partition GDS differs in its time stamps
F6      61faf64     jdir_top   flat timing        0.0       0            -0.2 (FF)  --        --     --              R4 layout: hold miss in shift at FF on scan_in[27]
K4      61faf64     jdir_top   final checks       --        --           --         --        --     --              R4 layout: hold buffers 2.29%, channels 4.32 um, chains 990-991, 0 SLVT
K5      61faf64     jdir_top   clock check        --        --           +509.9     --        --     --              R4 layout: skew 25.0 ps group 0, 64.4 ps all clk (SS), stagger >= 436.3 ps SS, >= 219.8 ps FF
C21     40f7134     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        0      --              SIGNOFF PASS on the partition build merged into R4
C22     40f7134     jdir_top   levels             --        --           --         --        --     --              R4 layout: levels passes after run C21
C23     40f7134     jdir_top   clocks             --        --           --         --        --     --              no result: cut off by a machine shutdown after 44 min
C24     b083183*    jdir_top   power, IR          --        --           --         --        --     --              R4 layout, 10 x 7 bumps, 3 feed points: IR 1.863% VDD, 1.443% VSS
C25     b083183     jdir_top   power, IR          --        --           --         --        --     --              R4 layout, 10 x 7 bumps, feed every 2 um: IR 1.674% VDD, 1.375% VSS, passes
C26     b083183*    jdir_top   grid               --        --           --         --        --     --              R4 layout, bump plan of C24: grid passes 7 of 7
C27     b083183     jdir_top   grid               --        --           --         --        --     --              no result: cut off by a machine shutdown
C28     b083183     jdir_top   shift power, IR    --        --           --         --        --     --              no result: cut off by a machine shutdown
C29     b083183     jdir_top   early sign-off     --        --           --         --        --     --              no result: cut off by a machine shutdown
C30     e4489b0     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        0      --              R4 rebuilt: SIGNOFF PASS, 27 passed, ``signoff-r4.rst``
C31     e4489b0     jdir_top   whole sign-off     --        --           --         --        --     --              22 checks pass; stopped in the shift-mode audit, clocks not judged
C32     e4489b0     jdir_top   shift power, IR    --        --           --         --        --     --              R4 layout, 10 x 7 bumps: IR 0.583% VDD, 0.321% VSS at 88.15 mW
M6      2232a3c     jdir_bank  bench, mutants     --        --           --         --        --     --              two collisions tests added: control mutants 20 of 20
M7      2232a3c     jdir_top   bench, mutants     --        --           --         --        --     --              two collisions tests added: control mutants 20 of 20
C33     2232a3c     jdir_bank  function, gatesim  --        --           --         --        --     --              R4 netlists, new bench: mutants 27 of 30, control 20 of 20, gatesim passes
C34     2232a3c     jdir_top   function, gatesim  --        --           --         --        --     --              R4 netlists, new bench: mutants 29 of 30, control 20 of 20, gatesim passes
C35     e4489b0     jdir_top   levels             --        --           --         --        --     --              R4 rebuilt: levels passes on run C30
R5      6310dd5     jdir_top   final (routed)     0.0       0            +1.4 (FF)  1,220     0      86,156, 74.6%   decaps in empty rows: final database 329 MB
F7      6310dd5     jdir_top   flat timing        0.0       0            -0.2 (FF)  --        --     --              R5 layout: as F6, hold miss in shift at FF
K6      6310dd5     both       CI rehearsal       --        --           +509.9     --        --     --              39 pass, 0 fail, 67 min; skew 24.9 ps group 0
C36     6310dd5     jdir_top   whole sign-off     0.0       0            +2.3 (FF)  --        0      --              29 pass; clocks fails on its stale row only
C37     6310dd5     jdir_top   shift power, IR    --        --           --         --        --     --              R5 layout: IR 0.58% VDD, 0.32% VSS at 88.2 mW
C38     a4cfd93     jdir_top   whole sign-off     --        --           --         --        --     --              no result: stopped in the shift audit
T10     becb786*    jdir_top   final (routed)     -19.5     --           0.0 (FF)   --        --     --              trial on R4: lockup inputs padded to 12.6 ps
T11     becb786*    jdir_top   final, flat        0.0       0            +4.4 (FF)  --        0      --              trial: lockups beside partition pins; flat passes
R6      d1f164c     jdir_top   final (routed)     0.0       0            +4.4 (FF)  105       0      84,338, 74.5%   lockup latches at the pins, ``signoff-r6.rst``
F8      d1f164c     jdir_top   flat timing        0.0       0            +3.1 (FF)  --        --     --              R6 layout: passes in every mode
C39     d1f164c     jdir_top   whole sign-off     -2.4      --           +4.6 (FF)  --        0      --              29 pass; slack misses on tx2_credit
K7      f8632ab     both       CI rehearsal       --        --           +513.5     --        --     --              40 pass, 0 fail, 80 min; R6 layout
T12     e06491c     jdir_top   slack, parasitics  --        --           +4.6 (FF)  --        --     --              ECO setup margin 12 ps: 72 of 72, tx2_credit +6.6 ps
R7      e06491c     jdir_top   final (routed)     0.0       0            +4.4 (FF)  105       0      84,338, 74.5%   ECO setup margin 12 ps, 28 cells changed
C40     e06491c     jdir_top   whole sign-off     --        --           --         --        --     --              no result: cut off by a machine shutdown
C41     e06491c     jdir_top   shift power, IR    --        --           --         --        --     --              R7 layout: IR 0.562% VDD, 0.336% VSS at 88.09 mW
F9      e06491c     jdir_top   flat timing        0.0       0            +3.1 (FF)  --        --     --              R7 layout: as F8
K8      e06491c     both       CI rehearsal       --        --           +513.5     --        --     --              40 pass, 0 fail, 71 min; R7 layout
C42     e06491c     jdir_bank  whole sign-off     +29.8     0            +6.8 (FF)  --        0      --              SIGNOFF PASS, 27 passed, 20 min
K9      e06491c     both       CI rehearsal       --        --           +513.5     --        --     --              40 pass, 0 fail, 36 min, beside C43
C43     e06491c     jdir_top   whole sign-off     0.0       0            +4.6 (FF)  --        0      --              SIGNOFF PASS, 30 passed, 73 min, ``signoff-r6.rst``
C44     e06491c     jdir_top   shift power, IR    --        --           --         --        --     --              R7 rebuilt: IR 0.562% VDD, 0.336% VSS at 88.09 mW, as C41
C45     e06491c     jdir_bank  shift power, IR    --        --           --         --        --     --              IR 0.031% VDD, 0.035% VSS at 17.28 mW, as C8
K10     bfbed7d     both       CI rehearsal       --        --           +513.5     --        --     --              40 pass, 0 fail, 38 min; R7 layout, as K9
R8      1f75682*    both       final (routed)     0.0       0            +4.8 (FF)  436       0      85,922, 72.9%   die 538.27 x 336.42 um (1.60:1); partition +1.3 ps
C46     1f75682*    jdir_top   timing             0.0       --           --         --        --     --              R8: slack 72 of 72; rx2_valid has no port buffer
T13     1f75682*    jdir_top   global route       --        --           --         171       --     --              R8 with placement density 0.70
T14     1f75682*    jdir_top   global route       --        --           --         232       --     --              R8 with placement density 0.60
T15     1f75682*    jdir_top   global route       --        --           --         313       --     --              R8 with 15% reserve on M4 and M6
T16     1f75682*    jdir_top   global route       --        --           --         554       --     --              R8 with flit pins over 400 um
R9      63b5153*    both       final (routed)     -458.3    -22.66       +5.2 (FF)  928       0      94,567          no buffer removal: 38 buffers on test_mode
T21     63b5153*    jdir_top   global route       --        --           --         242       --     --              spine 115.02 um, first route only
R10     2ead893*    both       final (routed)     0.0       0            +3.8 (FF)  127       0      86,186, 72.8%   24-cell steps; derated FF gap 192.0 ps
C47     2ead893*    jdir_bank  whole sign-off     --        --           --         --        --     --              R10: 17 ports without buffer; bench killed for memory
C48     2ead893*    jdir_top   sign-off, partial  0.0       --           --         --        --     --              R10: slack, electrical, lvs pass; stopped
T22     38afe67*    jdir_top   clock check        --        --           --         --        --     --              R7: derated FF gaps 174.5 to 182.8 ps
T23     085f412*    jdir_top   global route       -7.3      --           +2.6 (FF)  158       --     --              R10 with placement density 0.70
T25     085f412*    jdir_top   global route       -14.8     --           -6.4 (FF)  214       --     --              R10 with 15% reserve on M4 and M6
T26     20d1f32*    jdir_top   global route       -31.0     --           -6.2 (FF)  731       --     --              no timing weights in global routing
R11     20d1f32     both       final (routed)     0.0       0            +5.2 (FF)  1,593     0      87,692, 72.9%   derated stagger >= 214.9 ps FF; partition +18.3 ps
T27     20d1f32     jdir_top   global route       0.0       --           +8.3 (FF)  1,593     --     87,690          R11 again from placement: same database
G1      5807f2a     both       make signoff       --        --           --         1,729     0      87,879          partition failed record only; stopped
F10     5807f2a     jdir_top   flat timing        0.0       0            -0.7 (FF)  --        --     --              G1 layout: shift hold at rx4_flit[3]
C49     5807f2a     jdir_bank  whole sign-off     +45.8     0            +6.6 (FF)  --        0      --              G1 layout: SIGNOFF PASS, 28 passed, recorded
C50     5807f2a     jdir_top   whole sign-off     0.0       0            +4.8 (FF)  --        0      --              G1 layout: 28 pass, recorded; ir 2.349%, 2.490%
R12     f3e306b     jdir_top   final (routed)     0.0       0            +8.6 (FF)  1,593     0      87,913          ECO hold to 6 ps
F11     f3e306b     jdir_top   flat timing        0.0       0            +6.7 (FF)  --        --     --              R12: passes in every mode
C51     131d126     jdir_top   power, IR          --        --           --         --        --     --              ten bump columns: 2.136%, 2.194% at 430.93 mW
C52     d85fc04     jdir_top   power, IR          --        --           --         --        --     --              ten columns, six rows: 2.298%, 2.293%
B6      27fca40*    jdir_bank  RTL testbench      --        --           --         --        --     --              11 of 11 runs, coverage 99.05%, 98.81%
B7      27fca40*    jdir_top   RTL testbench      --        --           --         --        --     --              11 of 11 runs, coverage 99.35%, 99.21%
M8      27fca40*    jdir_bank  mutants            --        --           --         --        --     --              28 of 30, control 20 of 20
M9      27fca40*    jdir_top   mutants            --        --           --         --        --     --              30 of 30, control 20 of 20
G2      18a636c     both       make signoff       0.0       0            +8.1 (FF)  1,729     0      88,104, 73.0%   partition PASS, top OPEN on ir; 2 self-tests failed
K11     0f34942     both       CI rehearsal       --        --           +178.4     --        --     --              40 pass, 0 fail, 42 min, beside G2
T28     17c2263*    jdir_top   global route       0.0       --           +8.3 (FF)  1,593     --     87,690          built alone in the working checkout: as R11
T29     17c2263     jdir_top   global route       0.0       --           +8.3 (FF)  1,593     --     87,690          built alone in a clean clone: as R11
T30     17c2263     jdir_top   global route       0.0       --           +8.3 (FF)  1,593     --     87,690          built alone in G1's folder: as R11
G3      17c2263     both       make signoff       --        --           --         1,729     0      88,104, 73.0%   partition PASS; stopped for the settings fix
T31     c035e42*    jdir_top   final (routed)     0.0       0            +9.2 (FF)  1,729     0      88,104, 73.0%   built alone after the fix: G2's database
G4      c035e42     both       make signoff       0.0       0            +8.1 (FF)  1,729     0      88,104, 73.0%   partition PASS, top OPEN on ir; all own checks pass
V1      c035e42     jdir_bank  release run        +45.8     0            +6.6 (FF)  --        0      --              G4's build: SIGNOFF PASS, 29 passed
V2      c035e42     jdir_top   release run        0.0       0            +8.1 (FF)  --        0      --              G4's build: SIGNOFF FAIL, 30 passed, failed: ir
K12     c035e42     both       CI rehearsal       --        --           +178.4     --        --     --              43 pass, 0 fail, 37 min, beside G4 and V2
R13     87483fb*    jdir_top   final (routed)     -82.1     -15.64       +6.0 (FF)  --        0      98,662, 73.4%   request, grant and accept; hash in stage 2
R14     87483fb*    jdir_top   detailed route     -113.5    -29.84       +2.1 (FF)  --        --     --              hash in the ingress stage; stopped
R15     87483fb*    jdir_top   final (routed)     0.0       0            +8.8 (FF)  735       0      96,329, 73.4%   turn port, rotating grant; G5's database
B8      adb3773*    jdir_top   RTL testbench      --        --           --         --        --     --              11 of 11 runs with the acknowledgment tests
M10     adb3773*    jdir_top   mutants            --        --           --         --        --     --              29 of 30, control 20 of 20; coverage passes
W1      d79438a*    jdir_top   workload at 1 sb   --        --           --         --        --     --              971 to 975 a sub-bank, seeds 1 to 4
C53     efa73f6*    jdir_top   power              --        --           --         --        --     --              partition at its own run's 88.26 mW
C54     adb3773*    jdir_bank  power, IR (shift)  --        --           --         --        --     --              17.757 mW, 0.039%
C55     efa73f6*    jdir_top   power (shift)      --        --           --         --        --     --              partition's report named: Liberty alone, not used
B9      270bcb7*    jdir_top   RTL testbench      --        --           --         --        --     --              11 of 11 runs with the readout order test
M11     270bcb7*    jdir_top   mutants            --        --           --         --        --     --              30 of 30, control 20 of 20
G5      270bcb7     both       make signoff       0.0       0            +7.6 (FF)  735       0      96,329, 73.4%   partition PASS; top FAIL on record, open ir
T32     8a2fa84*    jdir_top   partial sign-off   0.0       0            +7.6 (FF)  --        --     --              record's figures on G5's build; stopped in the audit
C56     fc4df4a     jdir_top   power, IR (shift)  --        --           --         --        --     --              G5's layout at 17.75 mW: 0.433%, 0.443%
K13     270bcb7     both       CI rehearsal       --        --           +92.7      --        --     --              44 pass, 0 fail, 41 min, beside G5
======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================

Runs T1 and T3 ran on a scratch copy with the top's clock-tree script of
the commit after 8e6264e and partition views written from the routed
partition; they are recorded in the layout flow's description, section 9.7.
Runs P1, P2 and B1, and P3, P4, R1, B2 and C2, are each one run of ``make ci`` in a clean clone of the
commit given. Its figures equal those of the working build of the same
commit, since the flow is repeatable at a fixed thread count (8). The overflow
of T3 is counted at global routing, in tracks. Trials T4 to T9 and run R3
ran in one working build, in which the partition was placed and routed
first, and a clean clone of commit 1a1f059 gave the same reports as R3. Their overflow is that of the first global route, and their slack
is on propagated clocks at global routing for T4 and on extracted wires for
T9 and R3. Runs C21 to C29 ran on the build of layout R4, in which the
power grid stage of commit b083183 gives the same database as that of
ca5873d; a star marks b083183 with three feed points a strap under each pad.
Runs M6 and M7 ran in a clone holding the tree of commit 2232a3c, without the
project's lock files beside it, so their ``lock`` item was not judged.
Runs R5 to C38, T10 and T11 are recorded in ``signoff-r5.rst``; K6 is the CI rehearsal
on a clean clone, whose own checks gave the figures of K4 and K5 again
but for the skew of group 0 at SS (24.9 ps against 25.0 ps). A star on
T10 and T11 marks the options of commit becb786 set (``LOCKUP_HOLD_MARGIN=12``
and ``LOCKUP_GAP=3``, the latter at 4 threads); T11's hold of +3.1 ps is
that of flat timing, in the note.

Runs R6 to C45 are recorded in ``signoff-r6.rst``. T12, C40, C41 and F9
ran in a second checkout of commit e06491c, whose build at 8 threads gave
the final DEF and netlist of R7 byte for byte; a machine shutdown then
emptied every build folder, and C42 to C45 and K9 ran on the working build
made again from nothing at e06491c, which gave R7 once more. The hold of
T12, C39 and C43 is sign-off's, at FF over every mode.

Runs R8 to C52, B6, B7, M8, M9, G2 and K11 are recorded in
``signoff-r11.rst``. A
star on their commit marks a working tree that held the changes of the
commits after it: R8, C46 and T13 to T16 ran the outline of 1.60:1 before
its commit, R9, T21 and R10 to C48 intermediate forms of the port-buffer
fix, T22 the clock check's derated stagger on layout R7, T23 to T26 trials,
and B6 to M9 the testbench in a second checkout before its commit. From R8
on, overflow is counted in tracks at the end of the global-route stage,
after its repair. R11, T27 and R12 ran in a second checkout, G1 and G2 in
clean clones.

Runs T28 to K12 are recorded in ``release-1.0.rst``. A star on T28 marks the
working tree of commit 17c2263 before its commit, and on T31 that of
commit c035e42 before its commit. T28 to T30 and T31 give the top after
global routing, where their builds part; T31's final database is G2's byte
for byte. G4's figures equal G2's in every sign-off figure and own check.
V1 and V2 ran on G4's build in its clean clone, each into a folder of its
own.

Runs R13 to K13 are recorded in ``release-1.1.rst``, with the title "Runs R13
to R15, B8, B9, M10, M11, W1, C53 to C56, G5, T32 and K13". A star marks a working
tree that held the changes of the commits after the one given: R13 to R15
ran the top's RTL before its commits (R15's RTL and constraints are those
of commit 270bcb7, and its final database is G5's byte for byte), B8 and
M10 the first acknowledgment tests, W1 the crossbar's match, C53 to C55 the
configuration trials of the partition power, and B9 and M11 the readout
order test in a second checkout. C56 ran on the working build, whose
layouts are G5's. K13's hold column gives the head-latch margin at SS, as
K11 and K12 do. T32 ran in G5's clone with ``runs/signoff.csv`` of commit
8a2fa84 in place of G5's.
