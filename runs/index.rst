Runs
====

Every run below was made with the repository at the commit named, on 8
threads for the engine and 4 for the top up to the fourth pass, 12 from the
fifth. Slack is at SS, 0.63 V, 100 C with
ideal clocks at placement, where hold is not judged. Overflow is from a trial
global route of the placed design, or from the global route itself. Area is
the die.

============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================
run                           level   stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)          record
============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================
first synthesis, P = 8        engine  synthesis     n/a       n/a       n/a        n/a       n/a  13,654 (cells+RAM)  :doc:`first_synthesis`
first synthesis, P = 6        engine  synthesis     n/a       n/a       n/a        n/a       n/a  11,648 (cells+RAM)  :doc:`first_synthesis`
default ABC script, P = 8     engine  placement     -66.4     -58,720   n/a        n/a       n/a  26,419              :doc:`placement`
ABC area script, P = 8        engine  placement     +75.3     0         n/a        0         n/a  26,419              :doc:`placement`
ABC area script, P = 8        top     placement     -28.9     -28.9     n/a        0         n/a  271,099             :doc:`placement`
trial tree and repair, P = 8  engine  clock tree    -192      n/a       n/a        n/a       n/a  26,419              :doc:`clock_tree_trial`
P = 6                         engine  placement     +88.1     0         n/a        n/a       n/a  22,536              :doc:`placement`
P = 6                         top     placement     -43.9     -43.9     n/a        n/a       n/a  235,751             :doc:`placement`
trimmed tree, P = 6           engine  clock tree    +1.2      0         +14.6      n/a       n/a  22,536              :doc:`clock_tree_engine`
P = 6                         engine  global route  +0.6      0         +14.7      0         n/a  22,536              :doc:`route_engine`
P = 6                         engine  final         +11.0     0         +4.4       n/a       3    22,536              :doc:`route_engine`
row gap                       engine  global route  +1.9      0         n/a        0         n/a  22,536              :doc:`engine_eco`
row gap                       engine  final         +18.8     0         -6.5       n/a       0    22,536              :doc:`engine_eco`
SLVT recovery ECO             engine  ECO           +18.8     0         +1.3       n/a       0    22,536              :doc:`engine_eco`
sign-off command              engine  sign-off      +18.8     0         -0.6       n/a       0    22,536              :doc:`engine_eco`
stock tree, engines as sinks  top     clock tree    -1,088    -223,886  -401       n/a       n/a  235,751             :doc:`top_clock_tree`
trunk, gated top              top     clock tree    -528.9    n/a       -49.8      n/a       n/a  235,751             :doc:`top_clock_tree`
trunk, no top gates           top     clock tree    -232.1    -84,346   -92.3      n/a       n/a  235,751             :doc:`top_clock_tree`
leaves padded                 top     clock tree    -173.2    -40,602   -49.8      n/a       n/a  235,751             :doc:`top_clock_tree`
answer registers              top     clock tree    -89.4     -40,076   -29.9      n/a       n/a  235,751             :doc:`top_clock_tree`
answer registers              top     global route  -170.7    -21,223   -84.0      0         n/a  235,751             :doc:`top_route`
first full run                top     ECO           -141.8    -35,722   -13.9      n/a       0    235,751             :doc:`top_route`
sign-off command              top     sign-off      -366.2    -46,640   -4.9       n/a       0    235,751             :doc:`top_route`
fixed scan reorder            top     sign-off      -365.8    -41,710   -15.1      0         0    235,751             :doc:`top_route`
second pass                   engine  sign-off      +6.8      0         +6.1       0         0    22,052              :doc:`engine_second_pass`
scan output buffers           engine  sign-off      +10.3     0         +5.4       0         0    22,052              :doc:`engine_second_pass`
dense grid                    top     global route  -201.1    -20,967   -15.9      0         n/a  235,751             :doc:`top_third_pass`
dense grid                    top     sign-off      -446.9    -47,570   -6.1       0         0    235,751             :doc:`top_third_pass`
third pass                    top     global route  +0.1      0         -278.4     0         n/a  231,322             :doc:`top_third_pass`
third pass                    top     sign-off      -62.2     -5,917    -197.7     0         0    231,322             :doc:`top_third_pass`
registers moved               top     clock tree    -88.3     -693      +15.6      n/a       n/a  231,322             :doc:`top_fourth_pass`
lane cells moved              top     clock tree    -10.6     -90       +9.4       111,809   n/a  231,322             :doc:`top_fourth_pass`
registers held, logic nets    top     clock tree    -145.9    -2,411    +30.0      n/a       n/a  231,322             :doc:`top_fourth_pass`
lane regions, r1              top     global route  -242.9    -4,178    +15.0      0         n/a  231,322             :doc:`top_fifth_pass`
port buffers by pins, r2      top     clock tree    +1.3      0         +14.7      n/a       n/a  231,322             :doc:`top_fifth_pass`
port buffers by pins, r2      top     global route  -31.9     -531      +15.0      0         n/a  231,322             :doc:`top_fifth_pass`
port buffers by pins, r2      top     final         -42.0     -1,455    -2.6       n/a       0    231,322             :doc:`top_fifth_pass`
threshold ECO, r2             top     ECO           -19.6     -96       -0.9       n/a       0    231,322             :doc:`top_fifth_pass`
sign-off command, r2          top     sign-off      -39.8     -791      -5.9       0         0    231,322             :doc:`top_fifth_pass`
leaf split, layers, r3        top     clock tree    +1.2      0         +14.9      n/a       n/a  231,322             :doc:`top_sixth_pass`
layers, no leaf split, r3b    top     global route  -21.3     -24       +15.0      0         n/a  231,322             :doc:`top_sixth_pass`
leaf split, layers, r3        top     global route  -26.3     -26       +15.0      0         n/a  231,322             :doc:`top_sixth_pass`
leaf split, layers, r3        top     final         -68.5     -2,290    -27.4      n/a       0    231,322             :doc:`top_sixth_pass`
threshold ECO, r3             top     ECO           -16.5     -89       -27.4      n/a       0    231,322             :doc:`top_sixth_pass`
routed ECO, no dont-use, r3   top     ECO           -204.7    -14,060   +9.1       n/a       0    231,322             :doc:`top_sixth_pass`
sign-off command, r3          top     sign-off      -23.4     -236      -21.6      0         0    231,322             :doc:`top_sixth_pass`
leaf names extracted, rn      top     final         -68.5     -2,290    -21.6      n/a       0    231,322             :doc:`top_seventh_pass`
routed ECO, no source, rn     top     ECO           -117.1    -1,333    -2.3       n/a       0    231,322             :doc:`top_seventh_pass`
routed ECO, rn                top     ECO           -24.2     -78       +1.0       n/a       0    231,322             :doc:`top_seventh_pass`
sign-off command, rn ECO      top     sign-off      -36.2     -234      +2.1       0         0    231,322             :doc:`top_seventh_pass`
both-corner gates, r4         top     clock tree    +1.8      0         +14.9      n/a       n/a  231,322             :doc:`top_seventh_pass`
both-corner gates, r4         top     global route  -44.7     -68       +8.4       0         n/a  231,322             :doc:`top_seventh_pass`
both-corner gates, r4         top     final         -62.6     -1,906    -17.7      n/a       0    231,322             :doc:`top_seventh_pass`
ECO round 2, 30 ps, eco_rt3a  top     ECO           -18.0     -71       +4.3       n/a       0    231,322             :doc:`top_eighth_pass`
ECO round 2, 45 ps, eco_rt3b  top     ECO           -36.1     -56       +4.3       n/a       0    231,322             :doc:`top_eighth_pass`
sign-off timing, eco_rt3b     top     sign-off      -35.6     -58       +5.7       n/a       n/a  231,322             :doc:`top_eighth_pass`
midpoint split, r5            top     clock tree    +1.8      0         +14.8      n/a       n/a  231,322             :doc:`top_eighth_pass`
midpoint split, r5            top     global route  -3.4      -4        +15.0      0         n/a  231,322             :doc:`top_eighth_pass`
ECO round 3, eco_rt4          top     ECO           -11.4     -38       +5.3       n/a       0    231,322             :doc:`top_eighth_pass`
sign-off timing, eco_rt4      top     sign-off      -8.4      -17       +9.5       n/a       n/a  231,322             :doc:`top_eighth_pass`
channel repeaters, eco_rt5    top     ECO           +24.2     0         +5.8       n/a       0    231,322             :doc:`top_ninth_pass`
sign-off timing, eco_rt5      top     sign-off      +22.0     0         +5.5       n/a       n/a  231,322             :doc:`top_ninth_pass`
long-net repeaters, eco_rt6   top     ECO           +26.5     0         +2.5       n/a       0    231,322             :doc:`top_ninth_pass`
sign-off command, eco_rt6     top     sign-off      +26.3     0         +8.8       0         0    231,322             :doc:`top_ninth_pass`
clean build                   engine  ECO           +30.6     0         -0.4       n/a       0    22,052              :doc:`top_ninth_pass`
clean build                   engine  sign-off      +30.6     0         +6.5       0         0    22,052              :doc:`top_ninth_pass`
clean build                   top     global route  -46.6     -181      n/a        0         n/a  231,322             :doc:`top_tenth_pass`
clean build                   top     final         -57.7     -2,099    -7.0       n/a       0    231,322             :doc:`top_tenth_pass`
clean build, eco1             top     ECO           -15.9     -16       -2.8       n/a       0    231,322             :doc:`top_tenth_pass`
clean build, eco              top     ECO           +15.4     0         +7.9       n/a       0    231,322             :doc:`top_tenth_pass`
clean build, make signoff     top     sign-off      +14.0     0         +9.6       0         0    231,322             :doc:`top_tenth_pass`
clean build, make signoff     engine  sign-off      +30.6     0         +6.5       0         0    22,052              :doc:`top_tenth_pass`
release 1.0, --release        top     sign-off      +14.0     0         +9.6       0         0    231,322             :doc:`release_1_0`
release 1.0, --release        engine  sign-off      +30.6     0         +6.5       0         0    22,052              :doc:`release_1_0`
M7 capacity, release 1.0      top     global route  n/a       n/a       n/a        0         n/a  231,322             :doc:`m7_over_engines`
release 1.1, sign-off         top     sign-off      +14.0     0         +9.6       0         0    231,322             :doc:`release_1_1`
release 1.1, sign-off         engine  sign-off      +30.6     0         +6.5       0         0    22,052              :doc:`release_1_1`
release 1.1, --release        top     sign-off      +14.0     0         +9.6       0         0    231,322             :doc:`release_1_1`
release 1.1, --release        engine  sign-off      +30.6     0         +6.5       0         0    22,052              :doc:`release_1_1`
ECO, SDFHx1 copy, special     engine  sign-off      -32.4     -32       +7.5       0         3    22,052              :doc:`release_1_2`
ECO, SDFHx4, obstructions     engine  sign-off      +30.5     0         +7.0       0         0    22,052              :doc:`release_1_2`
release 1.2, sign-off         engine  sign-off      +30.5     0         +7.0       0         0    22,052              :doc:`release_1_2`
release 1.2, --release        engine  sign-off      +30.5     0         +7.0       0         0    22,052              :doc:`release_1_2`
ECO, AND2 between its pins    top     sign-off      +14.0     0         +9.6       0         0    231,322             :doc:`release_1_2`
release 1.2, sign-off         top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_2`
release 1.2, --release        top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_2`
leakage, engine               engine  sign-off      +30.5     0         +9.2       0         0    22,052              :doc:`release_1_3`
leakage, engine, --release    engine  sign-off      +30.5     0         +9.2       0         0    22,052              :doc:`release_1_3`
leakage, first top run        top     flat timing   -45.3     -1,292    +7.8       0         n/a  231,322             :doc:`release_1_3`
leakage, engine paths kept    top     sign-off      +11.2     0         +10.1      0         0    231,322             :doc:`release_1_3`
regs kept, engine             engine  sign-off      +30.5     0         +7.0       0         0    22,052              :doc:`release_1_3`
regs kept, engine, --release  engine  sign-off      +30.5     0         +7.0       0         0    22,052              :doc:`release_1_3`
regs kept, top                top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_3`
regs kept, top, --release     top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_3`
regs kept, chip               top     flat timing   +12.2     0         +6.1       0         n/a  231,322             :doc:`release_1_3`
spares, goal 0 reroutes       engine  sign-off      +30.4     0         +7.1       0         0    22,052              :doc:`release_1_4`
spares, engine                engine  sign-off      +30.4     0         +7.1       0         0    22,052              :doc:`release_1_4`
spares, engine, --release     engine  sign-off      +30.4     0         +7.1       0         0    22,052              :doc:`release_1_4`
spares, top                   top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_4`
spares, top, --release        top     sign-off      +13.8     0         +10.1      0         0    231,322             :doc:`release_1_4`
spares, chip                  top     flat timing   +12.2     0         +6.1       0         n/a  231,322             :doc:`release_1_4`
============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================

The P = 8 runs were made at commit 52f5a28, the P = 6 placements at commit
442d0db, and the engine's tree and routing with the hooks committed next to
their records. Hold is the worse of SS and FF. The first final row is read
after extraction with the flow's own timer, one SPEF per corner; the row-gap
final row with the flow's final report, which reads one SPEF for both
corners; the ECO row with one read per corner; and the sign-off row with the
sign-off command, one corner a session. The engine's row-gap and ECO runs
were made at commits 53b6c77 to e1becb9, and its sign-off row at e1becb9.
The top's trials ran on scratch copies of its placement with the scripts of
commit 53b6c77 and the changes that their record names; setup and hold are
read after the tree's repair with placement parasitics, and at global route
with its parasitics. The engine's second-pass rows were made with the flow of commit
449e96b (the first without the scan output buffers), the top's dense-grid
rows with the flow of commit febef09 before the fold's port routes were cut
back, and its third-pass rows with the flow of commit febef09. The
sign-off rows of the third pass read the sign-off command; the top's
dense-grid sign-off ran the timing and layout checks only. The fourth-pass rows were made with
the new RTL of commit 6048d50 and the flow of commit b4f4fe3 with the
placement hook that their record names; their overflow is from a trial
global route of the tree stage. The sixth-pass rows were made with the flow of commits 209ba91 to 8775db2
(tree and routing) and 958b385 (the threshold ECO), on r2's placement. The seventh-pass rows were made on the same
placement: the rn rows with r3's tree and routing and the ECO of commit ccf4ed4 (the row without a parasitics source
with the ECO of 8cc7a3c), the r4 rows with the flow of commit ccf4ed4; hold in the ECO and final rows is at FF. The eighth-pass ECO rows were made on the seventh pass's
database with the ECO of commit 06995c6 (without the channel repeaters for eco_rt3a and eco_rt3b) and read with
the flow's final report, whose SDC the ECO now writes; their sign-off row ran the sign-off command's timing checks
only. The r5 rows were made with the flow of commit befa95d on r4's placement; global route is read after its
repair. The eco_rt4 rows were made with the ECO of commit 06995c6 on eco_rt3b. The ninth-pass
rows: eco_rt5 with the ECO of commit 0acbc40 on eco_rt4, eco_rt6 with that of commit 567f97a on eco_rt5, both
read with the flow's final report (one extraction for both corners) and the sign-off command; the clean-build
engine rows come from a clean ``make signoff`` of commit 0acbc40 (the flow's final report after the ECO, then
the sign-off command, recorded). The tenth-pass rows come from one clean ``make signoff`` that ran its ECO
rounds and everything after them on commit d8526de (the stages before the ECO have the same inputs at
commits 0acbc40 to d8526de); final and ECO rows are read with the flow's final report, hold at its worst
corner. The release rows are the sign-off command's ``--release`` runs on the same databases. The release 1.1 rows are the sign-off command's runs on the same databases with the repository at commit 137d510. The ECO and release 1.2 rows are the sign-off command's runs on the ECO databases of release 1.2, made on release 1.1's routed databases by the ECO stage of the commit that their record names; the ECO rows had the routing faults, the DRC faults or the timing and slew misses that the record describes. The leakage rows are the sign-off command's runs and flat timing on the recovered databases of release 1.3, made by the stage of the commit that their record names; the top's sign-off row of the third runs (engine paths kept) failed its levels check, and the rows marked regs kept are the last runs, which keep the registers and both levels' port paths. The spares rows are the sign-off command's runs and flat timing on release 1.4's databases, made by the spare stage of commit 2f10714 on release 1.3's; the first engine row failed its nets_rerouted goal. The checks'
negative tests are recorded in
:doc:`test_checks`. The runs of the four-state reset check with
accesses after reset are recorded in :doc:`reset_x_apb`.
