run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,00b1072 working tree,placement,-5.5,-11.1,-4.3,0.10,,,first full RTL; synthesis at medium effort; 66329 cells and 20424 flops after synthesis; die 374.5 x 235.4 um
r02,a106753 working tree,placement,-87.8,-1322.5,-6.7,0.0986,,12742,pooling average multiply in one stage (u_act_source.u_average)
r03,a106753 working tree,placement,-43.8,-230.2,-9.0,0.10,,12660,synthesis at high effort; column multipliers product_q[14] worst
r04,a106753 working tree,placement,-63.8,-528.4,-5.5,0.10,,12654,high effort with a 5% synthesis derate; rejected
r05,c283728 working tree,placement,60.0,0.0,-5.2,0.0991,,12683,setup repair after placement aiming at 47 ps
r06,dbe0cab,placement,60.0,0.0,-5.2,0.0991,,12683,clean checkout; CI flow passes; scan_shift WNS 481.3 ps
r07,d8771b1 working tree,clock tree,62.8,0.0,20.0,0.10,,14197,first clock tree; hold at the fast corner; 15889 hold buffers
r08,f8738c3 working tree,placement,60.7,0.0,-4.2,0.10,,12696,no synchronizer first stage before a lockup latch; crossings check run on the placed netlist
r09,0bf2b8b,placement,62.8,0.0,-4.0,0.0994,,12671,clean checkout with the outline fixed at r01; 71857 cells; SLVT 6.2%; scan_shift WNS 481.9 ps; CI flow passes in 10 min
r07b,628835d working tree,clock tree,57.4,0.0,6.4,0.10,,,hold margin 5 ps: 8384 hold buffers
r10,0bf2b8b placed database,detailed route,62.9,0.0,10.3,142,13604,,SRAM clocks on the register tree; skew 12.2 ps; 15609 hold buffers at a 10 ps margin; Min Area on every M7 supply landing and 360 markers at the pooling store's pins
r11,be733a4,detailed route,86.4,0.0,11.5,54,370,,M7 bars under the landings; layer adjustments 0.15 on M4 and M6; markers left at the pooling store's pins; extraction stopped on the shorts
r12,e8f7c9a,sign-off,81.6,0.0,1.7,27,0,14259,first clean route; 89061 cells; SLVT 11.9%; 15911 hold buffers; sign-off clocks fails on SRAM-loaded leaves (slew 124.7 ps; port skew 49.5 ps) and ir did not run on misplaced sources
r13,f94b843,detailed route,61.5,0.0,11.6,23,0,14100,a clock buffer for each SRAM; 86906 cells; SLVT 12.9%; 13682 hold buffers; own check: one clock pin at 64.6 ps at TT; not signed off
r14,ab7247f^ working tree,detailed route,,,,,0,,grid with M8 to the core edge and a second M9 set; tree slew aim 50 ps; IR 0.85% VDD and 2.27% VSS; worst TT clock-pin slew 43.6 ps; 15313 hold buffers
r15,ab7247f working tree,detailed route,,,,,0,,SRAM clock buffers fed 50 ps above the leaves; 9339 hold buffers
r19,832c286 working tree,sign-off slack,,,-0.36,,0,13644,SRAM tree of its own beside the root buffer; 8460 hold buffers; 81584 cells; hold fails by 0.36 ps at act_in_tdata[15] at the fast corner
r23,832c286 working tree,sign-off slack,65.3,0.0,1.1,,0,13342,three buffers ahead of the SRAM tree; 5994 hold buffers; 79047 cells; SLVT 9.3%; slack clocks electrical IR pass
r25,832c286 working tree,detailed route,,,,,0,,five buffers ahead of the SRAM tree; 188 SRAM inputs under the hold margin; 6978 hold buffers
r26,832c286 working tree,detailed route,,,,,0,13355,r23 with the chains regrouped by leaf clock net; 5897 hold buffers; not kept
r27,1d55fff (RTL ab7247f),sign-off,65.3,0.0,1.1,,0,13342,frozen database from a clean clone; SIGNOFF PASS with --record; IR 0.82% VDD and 2.27% VSS; clock-pin slew 36.1 ps at TT; 5994 hold buffers; 4211 FAx1; 56 SLVT flops
r28,d454d05 on r27,sign-off,57.2,0.0,9.8,,0,14696,kit-update ECO; SIGNOFF PASS with --record at the new RC; 4211 FAx1 to 12630 gates; 56 SLVT flops to LVT; 1553 hold buffers; 89170 cells; SLVT 10.2%; IR 0.82%/2.27%
r29,6fb6458 (RTL ab7247f),sign-off,71.6,0.0,7.8,,0,13775,frozen database with 74 spare clusters (1258 cells) from make -j 2 signoff in a clean clone; SIGNOFF PASS with --record; IR 0.82% VDD and 2.27% VSS; clock-pin slew 37.1 ps at TT; port skew 19.3 ps; 7809 hold buffers; SLVT 13.0%; 82898 cells
r30,6fb6458 on r29,sign-off,61.0,0.0,4.5,,0,15004,kit-update ECO of r29 with a hold margin of -0.01 ps; SIGNOFF PASS with --record; 4211 FAx1 to 12633 gates; 1 hold buffer (960 in a trial at the 10 ps margin and 946 at 0 ps); spares as frozen; 91328 cells; SLVT 15.5%; IR 0.82%/2.28%
r31,51a56d3 on r30 (patched RTL),sign-off,53.8,0.0,4.5,,0,15004,metal-only fix of revision 1.2 on r30; 13 spares of clusters 17 18 20 wired; 31 nets rerouted on M2 to M4 with every other net held; 0 cells added/removed/resized/moved; masks V1 M2 V2 M3 V3 M4; SIGNOFF PASS with --record
trial0,released RTL with revision 1.2 at 0.8 ns,placement,-51.7,,,,,,1250 MHz grade trial on r29's die; noc_tready from noc_rst_n; u_scale product add at -33.0 ps
trial1,314dd77,placement,-67.0,,,,,,1250 MHz grade trial on r29's die; noc_tready -67.0; u_scale -32.2 ps
trial1b,314dd77,sign-off,52.8,,7.3,,,,trial 1 routed on r29's die and grid; port skew 16.1 ps; slew 36.5 ps; 207.1 mW; IR 0.96% VDD and 2.66% VSS over the limit at the pooling store
g1,6456e43,clock tree,-14.1,,,,,,grade die; spares after placement; placed -20.5 ps; 80 clusters of 1360 spares
g2,6456e43,clock tree,-7.8,,,,,,spare sites reserved before global placement; placed -12.2 ps; 16 clusters added after placement of which 7 in north-row channels
r32,c55f01d (grade RTL 6456e43),sign-off,52.1,0.0,5.6,,0,15829,1250 MHz grade; SIGNOFF PASS with --record; pooling store on a VSS bump row; IR 1.61% VDD and 1.13% VSS; 9039 hold buffers; 97254 cells; SLVT 9.5%; 89 spare clusters of 1424 spares; port skew 19.4 ps; slew 36.3 ps; 207.2 mW
g3,1b05b57 flow without the store's move (grade RTL 6456e43),clock tree,38.5,,,,,,grade grid over the stores and two SRAM clock delay stages; placed +40.0 ps; 4951 hold buffers at the tree; hold before repair 2860 scan 910 functional 160 SRAM endpoints; pooling store 1.41% VDD at the tree stage (power run before routing)
ab,c55f01d with two SRAM clock delay stages,clock tree,51.7,,,,,,r32's placement with the tree step alone run again; SRAM endpoints under the hold margin 628 to 0; scan and functional classes unchanged; 3446 hold buffers at the tree against 4469
r33,1b05b57 (grade RTL 6456e43),sign-off,42.0,0.0,8.9,,0,15682,1250 MHz grade; SIGNOFF PASS with --record (28 checks); grid over the stores and pooling store between a VDD and a VSS bump row; IR 1.19% VDD and 1.11% VSS; two SRAM clock delay stages; 7515 hold buffers; 95669 cells; SLVT 8.3%; 88 spare clusters of 1408 spares; port skew 15.3 ps; slew 37.4 ps; 207.0 mW; placed +53.5 ps
r33 rebuilt,f276dc7 clean clone (grade RTL 6456e43),sign-off,42.0,0.0,8.9,,0,15682,one make -j 2 signoff with --record built r29 r30 r31 and the grade; SIGNOFF PASS at all four (27 28 28 27 checks; lock not applicable with no lock beside the clone); grade DEF and netlist equal to r33; hand-off views of all four passed their checks; release runs of r31 (30 checks) and the grade (29) passed; 3 h 27 min
t0,drafts of e95a594 and 8db6779 (the register file without its assertion) with no SRAM clock delay stage,clock tree,,,,,,,macro clock gates; tree step of one placement; placed +54.2 ps; SRAM lead 124.1 to 135.3 ps SS and 78.1 to 97.0 ps FF; hold before repair 2011 scan 1254 functional 0 SRAM endpoints; 4627 hold buffers at the tree; 19 in front of macro inputs
t1,as t0 with one stage,clock tree,,,,,,,lead 110.2 to 121.4 ps SS and 68.9 to 87.7 ps FF; 953 functional endpoints under the margin; 3077 hold buffers at the tree; 30 in front of macro inputs
t2,as t0 with two stages,clock tree,,,,,,,lead 95.5 to 107.8 ps SS and 58.9 to 78.4 ps FF; 948 functional endpoints under the margin; 2967 hold buffers at the tree against 3321 in r33; 34 in front of macro inputs against 711
r34,e95a594 (grade RTL 8db6779),sign-off,57.2,0.0,5.7,,0,15729,1250 MHz grade with a clock gate at every macro clock pin; SIGNOFF PASS with --record (28 checks) and --release at b04f07d (29 checks; record 17 of 17); 142.2 mW against 207.0 in r33; IR 1.00% VDD and 0.92% VSS; two SRAM clock delay stages; SRAM lead 96.2 to 110.5 ps SS and 64.3 to 75.8 ps FF; 7378 hold buffers; 95189 cells; SLVT 11.7%; 89 spare clusters of 1424 spares; port skew 11.4 ps; slew 46.9 ps; placed +54.2 ps; 6 min synthesis to GDS
r34 rebuilt,a3fe4c6 clean clone (grade RTL 8db6779),sign-off,57.2,0.0,5.7,,0,15729,one make -j 2 signoff with --record and the lock beside the clone built r29 r30 r31 and the grade; SIGNOFF PASS at all four (28 29 29 28 checks); grade DEF and netlist equal to r34; no change to runs/signoff.csv; hand-off views of all four passed their checks; 3 h 20 min; then --release on the grade at cc6088f passed (29 checks; record 17 of 17)
r35,68631b9 (reset repair),sign-off,52.6,0.0,0.9,,0,13748,frozen level anthurium_irb on the repaired RTL; SIGNOFF PASS with --record (28 checks) at 092786e; scan_en timed in scan shift; 82432 cells; 80 spare clusters at 26.8 um; 7992 hold buffers; IR 0.82% VDD 2.27% VSS; 172.2 mW; rebuilt byte for byte at 4cc3343
r36,68631b9 on r35,sign-off,66.3,0.0,2.7,,0,14974,kit-update ECO of r35; SIGNOFF PASS with --record (29 checks); 815 SLVT flops swapped and 4206 adders replaced; 90849 cells; SLVT 15.0%; 175.4 mW; rebuilt byte for byte at 4cc3343
r37,68631b9 (patched RTL),ECO,,,,,,,revision 1.2 level by the released flow and the kit-update ECO; layout check failed: rebuffer6798 from the placement repair 33.3 um from a spare cluster; not signed off
r38,68631b9 (grade RTL),sign-off,,,,,0,,1250 MHz grade on the repaired RTL; sign-off failed hold at FF by 9 fs at noc_tdata[7] to u_ingress.skid_data[7] in every mode and was stopped
r39,0bb55ac (patched RTL),ECO,49.4,0.0,-0.7,,,,as r37 with the cover at 25 um; 89 clusters; the same buffer 33.4 um from a cluster; not signed off; hold is the ECO timer's
r40,6969321 (patched RTL),sign-off,64.3,0.0,1.2,,0,14905,revision 1.2 level with the rows in the spare cover (87 clusters at 26.3 um); SIGNOFF PASS with --record (29 checks); 90044 cells; IR 1.11% VDD 2.31% VSS; 174.1 mW; rebuilt byte for byte at 4cc3343
r41,1268019 on r38,sign-off,53.0,0.0,2.2,,0,15808,grade after one ECO round (a buffer in front of u_ingress.skid_data[7]/D and one clock-pin buffer; 4 nets routed again); SIGNOFF PASS with --record (28 checks); 96655 cells; 92 spare clusters at 25.4 um; port skew 24.3 ps; IR 0.73% VDD 1.06% VSS; 141.6 mW; rebuilt byte for byte at 4cc3343
r35 release 1.6,12e398b clean clone,sign-off,52.6,0.0,0.9,,0,13748,r35 built again from the release 1.6 RTL (staged-group assertion mended) equal byte for byte; SIGNOFF PASS with --record at d31a044 (28 checks); every figure as in release 1.5 but bench_max_cycles 165787
r36 release 1.6,12e398b clean clone,sign-off,66.3,0.0,2.7,,0,14974,r36 built again equal byte for byte; SIGNOFF PASS with --record at d31a044 (29 checks); figures as in release 1.5 but bench_max_cycles
r40 release 1.6,12e398b clean clone (patched RTL),sign-off,64.3,0.0,1.2,,0,14905,r40 built again equal byte for byte; SIGNOFF PASS with --record at d31a044 (29 checks); figures as in release 1.5 but bench_max_cycles; --release at 89a98c4 PASS (30 checks; record 17 of 17)
r41 release 1.6,12e398b clean clone (grade RTL),sign-off,53.0,0.0,2.2,,0,15808,r41 built again equal byte for byte; SIGNOFF PASS with --record at d31a044 (28 checks); figures as in release 1.5 but bench_max_cycles 181019; --release at 89a98c4 PASS (29 checks; record 17 of 17)
r42,f5d8fea (patched RTL),sign-off,61.1,0.0,2.1,,0,15301,revision 1.2 level on the release 1.7 decoder; port buffers and inverters held from the resize step; two ECO rounds (the first left hold at FF -2.5 ps by the ECO's timer); SIGNOFF PASS with --record (29 checks); 95149 cells; 86 spare clusters at 25.3 um; --release PASS at f5d8fea with the record of 07e3145 (30 checks; record 17 of 17); IR 0.82%, 2.27%; 174.9 mW
r43,428f538 (grade RTL),sign-off,52.2,0.0,5.5,,0,15754,grade on the release 1.7 decoder after one ECO round (a buffer in front of u_ingress.skid_data[7]/D); SIGNOFF PASS with --record (28 checks); 96546 cells; 90 spare clusters at 25.4 um; port skew 8.9 ps; IR 1.02% VDD 1.02% VSS; 141.3 mW; --release PASS at f5d8fea with the record of 07e3145 (29 checks; record 17 of 17)
r35 release 1.7,428f538 clean clone,sign-off,52.6,0.0,0.9,,0,13748,r35 built again equal byte for byte; SIGNOFF PASS with --record at 7115838 (28 checks); figures as in release 1.6 but bench_max_cycles 217503
r36 release 1.7,428f538 clean clone,sign-off,66.3,0.0,2.7,,0,14974,r36 built again equal byte for byte; SIGNOFF PASS with --record at f5d8fea (29 checks); figures as in release 1.6 but bench_max_cycles 217503
