Run table
=========

Every run that decided something is listed below, newest last. Slack is in
the functional mode, in ps: setup (WNS, TNS) at the SS corner, and from
the clock tree on, hold at the FF corner. Area is standard-cell area plus
macros, in um2. Overflow counts gcell edges without a free track, and the
figure in brackets is the tracks used from the layer reserve. A dash marks
a figure that the stage does not give. From r3 on, the flow's hold
includes an allowance of 20 ps on inputs, so its small negative figures
there are met (sign-off's figures are in the record).

=======================  ==============  ======  ======  ======  =========  ===  ======  ========================
Run                      Stage           WNS     TNS     Hold    Overflow   DRC  Area    Record
=======================  ==============  ======  ======  ======  =========  ===  ======  ========================
sizing L1                placement       0       0       -       -          -    -       sizing.rst
sizing L2                placement       0       0       -       -          -    -       sizing.rst
sizing L3                placement       0       0       -       -          -    -       sizing.rst
sizing L4                placement       +23.2   0       +0.2    -          -    36,166  sizing.rst
rtl1 L4 (fac9786)        placement       -114.8  -7,889  -       -          -    36,166  placement_timing.rst
rtl2 L4 (51c4c3c)        placement       0.0     0       -       -          -    35,646  placement_timing.rst
tree leaf (sizing L4)    clock tree      -6.4    -284.7  -132.5  -          -    40,271  cts_macro_clocks.rst
tree pair (sizing L4)    clock tree      +1.6    0       +10.0   -          -    39,591  cts_macro_clocks.rst
tree pair (sizing L4)    global route    +10.3   0       +10.1   0 (1,879)  -    39,943  global_route_reserve.rst
tree trial (sizing L4)   clock tree      +0.1    0       +10.0   -          -    39,610  cts_macro_clocks.rst
tree tap (sizing L4)     clock tree      +0.4    0       +9.9    -          -    39,557  cts_macro_clocks.rst
reserve low (sizing L4)  global route    +1.5    0       +10.9   0 (137)    -    39,894  global_route_reserve.rst
route1 (sizing L4)       global route    +2.1    0       +10.6   0 (1,653)  -    39,892  route_final.rst
route1 (sizing L4)       detailed route  -       -       -       -          0    39,892  route_final.rst
route1 (sizing L4)       final           +4.2    0       +7.4    -          0    39,892  route_final.rst
m10 (3ac4c69)            final           +5.4    0       -2.9    0 (-)      0    40,036  layout_second.rst
r2 (18c8e1c)             global route    +0.7    0       +16.0   0 (34)     -    -       layout_second.rst
r2 (18c8e1c)             final           +13.0   0       +10.6   -          0    40,420  layout_second.rst
r3 (18c8e1c)             final           +13.9   0       -1.3    0 (48)     0    40,579  layout_second.rst
r4 (18c8e1c)             final           +11.2   0       -0.0    0 (53)     0    40,581  layout_second.rst
pa (18c8e1c)             final           -1.3    -1.3    +4.7    0 (39)     0    40,638  layout_second.rst
pe, final (18c8e1c)      global route    +5.0    0       -3.6    0 (26)     -    -       layout_second.rst
pe, final (18c8e1c)      final           -1.9    -5.0    +5.5    -          0    40,610  layout_second.rst
ci7 (08c3efb)            sign-off        +13.4   0       +5.1    -          0    40,259  signoff_third.rst
ci9 (b87b2b6)            sign-off slack  +10.4   0       -19.6   -          -    -       late_group_readiness.rst
eco ci9 (b87b2b6)        ECO             +10.1   0       +7.2    -          0    -       hold_inputs.rst
eco ci9 (b87b2b6)        sign-off slack  +10.4   0       +7.5    -          -    -       hold_inputs.rst
rerun (b87b2b6)          final           +7.5    0       +13.4   0 (493)    0    -       hold_inputs.rst
rerun (b87b2b6)          sign-off slack  +7.9    0       +12.5   -          -    -       hold_inputs.rst
fp1 L1 (7466e7d)         placement       +14.1   0       -       -          -    35,190  floorplan_one_lane.rst
fp1 L1 (7466e7d)         global route    +5.3    0       +1.6    0 (74)     -    36,455  floorplan_one_lane.rst
fp2 L1 (76f2d69)         global route    +5.1    0       +15.0   0 (9)      -    36,411  floorplan_one_lane.rst
fp3 L1 (9e652b3)         placement       +17.4   0       -       -          -    35,211  floorplan_one_lane.rst
fp3 L1 (9e652b3)         global route    +5.0    0       -11.2   0 (10)     -    36,358  floorplan_one_lane.rst
fp3 L1 (9e652b3)         final           +6.7    0       -1.5    -          0    36,358  floorplan_one_lane.rst
base L1 (6850fba)        final           -7.1    -80.1   +9.7    -          0    36,381  input_setup.rst
base L1 (6850fba)        ECO             +0.1    0       +9.8    -          -    -       input_setup.rst
in1 L1 (b7d9d7e)         final           -7.1    -45.5   -4.0    -          -    -       input_setup.rst
in2 L1 (32203f6)         global route    +11.5   0       +1.1    0          -    -       input_setup.rst
in2 L1 (32203f6)         final           +5.4    0       +4.6    -          -    36,380  input_setup.rst
in3 L1 (b52ab50)         clock tree      +15.8   0       +0.9    -          -    -       input_setup.rst
in3 L1 (b52ab50)         global route    +13.3   0       +2.1    0 (25)     -    36,418  input_setup.rst
in3 L1 (b52ab50)         final           +6.2    0       +3.8    -          0    36,418  input_setup.rst
in3 L1 (b52ab50)         ECO             +6.2    0       +3.8    -          -    -       input_setup.rst
in3 L1 (b52ab50)         sign-off slack  +10.6   0       +5.6    -          -    -       input_setup.rst
l1 (240d46c)             final           +10.4   0       +5.7    0 (76)     0    -       one_lane_closure.rst
l1 (240d46c)             sign-off slack  -       -       +13.5   -          -    -       one_lane_closure.rst
ln (a638336)             final           -5.5    -8.6    +13.1   0          0    -       one_lane_closure.rst
ln (a638336)             ECO             0.0     0       +13.1   -          0    -       one_lane_closure.rst
ln (a638336)             sign-off slack  +6.1    0       +13.6   -          -    -       one_lane_closure.rst
t16 (6850fba)            final           -7.1    -80.1   +9.7    0          0    -       input_setup.rst
t16 (6850fba)            ECO             +0.1    0       +9.8    -          0    -       input_setup.rst
t8 (6850fba)             final           -7.9    -19.6   +8.4    0          0    -       one_lane_closure.rst
lt (223163b)             final           +7.2    0       +14.4   0          0    -       one_lane_closure.rst
fz (79af528)             final           +20.1   0       +13.0   0          0    -       one_lane_closure.rst
r1 (f2b5951)             final           +19.2   0       +13.0   0 (35)     0    35,974  release_candidate_1.rst
r1 (f2b5951)             sign-off slack  met     0       met     -          -    -       release_candidate_1.rst
lat2 (22b1eef)           final           +27.8   0       +13.6   0 (12)     0    36,210  late_head_prefetch.rst
ob3 (364582f)            final           +19.2   0       +13.0   0 (35)     0    -       output_buffer_restart.rst
ob4 (2a296a7)            final           +19.5   0       +9.8    0 (10)     0    -       output_buffer_restart.rst
ob4 (2a296a7)            sign-off slack  +20.7   0       +10.6   -          -    -       output_buffer_restart.rst
r2 (12ef33c)             final           +28.0   0       +11.3   -          0    -       handoff_port_buffers.rst
pb (baa4d55)             final           +28.3   0       +12.0   -          0    -       handoff_port_buffers.rst
r3 (baa4d55)             final           +28.3   0       +12.0   0 (18)     0    36,339  release_candidate_2.rst
r3 (baa4d55)             sign-off slack  +28.4   0       +11.8   -          0    36,339  release_candidate_2.rst
r4 (fde2cd6)             final           +28.3   0       +12.0   -          0    36,339  release_1_0.rst
r4 (fde2cd6)             sign-off slack  +28.4   0       +11.8   -          0    36,339  release_1_0.rst
r5 (3946fa6)             final           +28.3   0       +12.0   -          0    36,339  release_1_0.rst
r5 (3946fa6)             sign-off slack  +28.4   0       +11.8   -          0    36,339  release_1_0.rst
a1 (5a8d101)             final           +34.3   0       +14.9   -          0    -       area_recovery.rst
a4 (10edd60)             final           +24.0   0       +8.9    0          0    -       area_recovery.rst
so2 (10edd60)            sign-off slack  +30.1   0       +3.7    -          -    -       area_recovery.rst
a6 (eecf339)             ECO             +24.0   0       +12.2   -          0    -       area_recovery.rst
so3 (eecf339)            sign-off slack  +30.6   0       +9.0    -          -    -       area_recovery.rst
a7 (a83885f)             global route    -106.5  -198.1  +12.6   -          -    -       area_recovery.rst
a8 (97ccc9d)             ECO             +28.2   0       +12.4   -          0    -       area_recovery.rst
a9 (225bc43)             final           +23.7   0       +9.3    0 (9)      0    35,585  area_recovery.rst
a9 (225bc43)             ECO             +23.7   0       +12.5   -          0    -       area_recovery.rst
r5s (3946fa6)            sign-off power  -       -       -       -          -    -       release_1_1.rst
r6 (dcf2cf5)             sign-off slack  +29.3   0       +6.2    -          -    35,585  release_1_1.rst
r7 (cddbf1e)             final           +23.7   0       +9.3    0 (9)      0    35,585  release_1_1.rst
r7 (cddbf1e)             ECO             +23.7   0       +12.5   -          0    -       release_1_1.rst
r7 (cddbf1e)             sign-off slack  +29.3   0       +6.2    -          0    35,585  release_1_1.rst
f1 (339ae6c)             ECO             +3.3    0       +12.2   -          0    -       release_1_2.rst
f2 (3c61044)             ECO             +28.4   0       +12.2   -          0    -       release_1_2.rst
f3 (uncommitted)         ECO             +9.8    0       +12.0   -          0    -       release_1_2.rst
f4 (uncommitted)         ECO             +20.3   0       +12.2   -          0    -       release_1_2.rst
f5 (4aa7d96)             ECO             +4.2    0       +12.7   -          0    -       release_1_2.rst
so5 (4aa7d96)            sign-off slack  +5.5    0       +7.9    -          -    -       release_1_2.rst
f6 (98ba447)             ECO             +23.0   0       +12.1   -          0    -       release_1_2.rst
r8 (a3cd4a4)             final           +23.0   0       +10.5   0 (57)     0    -       release_1_2.rst
r8 (a3cd4a4)             ECO             +23.0   0       +12.1   -          0    -       release_1_2.rst
r8 (a3cd4a4)             sign-off        +29.9   0       +8.9    -          0    36,181  release_1_2.rst
r9 (5b5d4a5)             final           +23.0   0       +10.5   0 (57)     0    -       release_1_2.rst
r9 (5b5d4a5)             ECO             +23.0   0       +12.1   -          0    -       release_1_2.rst
r9 (5b5d4a5)             sign-off        +29.9   0       +8.9    -          0    36,181  release_1_2.rst
t1 (0517052)             final           +6.7    0       +7.1    0 (60)     0    -       release_1_3.rst
t1 (0517052)             ECO             +6.7    0       +12.4   -          0    -       release_1_3.rst
r10 (0517052)            final           +6.7    0       +7.1    0 (60)     0    -       release_1_3.rst
r10 (0517052)            ECO             +6.7    0       +12.4   -          0    -       release_1_3.rst
r10 (0517052)            sign-off        +11.6   0       +7.1    -          0    36,105  release_1_3.rst
t2 (450e417)             final           -2.6    -2.6    +7.7    0 (11)     0    -       release_1_4.rst
t2 (450e417)             ECO             -2.3    -       +12.2   -          0    -       release_1_4.rst
t2 (450e417)             sign-off slack  -2.9    -2.9    +9.1    -          -    -       release_1_4.rst
t3 (db1a544)             ECO             +3.7    0       +12.2   -          0    -       release_1_4.rst
t3 (db1a544)             sign-off slack  +8.9    0       +9.1    -          -    -       release_1_4.rst
r11 (db1a544)            final           -2.6    -2.6    +7.7    0 (11)     0    -       release_1_4.rst
r11 (db1a544)            ECO             +3.7    0       +12.2   -          0    -       release_1_4.rst
r11 (db1a544)            sign-off        +8.9    0       +9.1    -          0    36,350  release_1_4.rst
=======================  ==============  ======  ======  ======  =========  ===  ======  ========================
