run,stage,netlist,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow_tracks,drc,area_um2,note
place-1,3_place,synthesized depth 32,38.9,0.0,-11.2,0,,22020,ideal clocks; hold before repair; overflow of a trial global route
cts-1,4_cts,synthesized depth 32,-38.9,-506.3,5.1,,,23893,trees on listed nets; 19620 hold buffers
cts-2,4_cts,synthesized depth 32,10.3,0.0,5.1,,,22871,one tree from the sources below the trunk; 7784 hold buffers
droute-1,5_2_droute,synthesized depth 32,,,,0,1890,23005,stalled at macro pins of tiles 2 and 3; extraction refused 53 shorted nets
cts-3,4_cts,synthesized depth 32,3.8,0.0,5.1,,,22778,macro clock feed by arrival time
droute-2,5_2_droute,synthesized depth 32,,,,0,1859,22906,same markers as droute-1; tiles off the routing grid phase
cts-4,4_cts,synthesized depth 32,17.1,0.0,5.3,,,22723,trunk of three stages; separate build folder
flow-2,3_place,second synthesized depth 32,38.0,0.0,-12.7,0,,22385,ideal clocks; hold before repair
flow-2,4_cts,second synthesized depth 32,24.1,0.0,5.1,,,23224,
flow-2,5_1_groute,second synthesized depth 32,23.3,0.0,5.1,0,,23362,
flow-2,5_2_droute,second synthesized depth 32,62.1,0.0,-9.4,0,0,23362,timed without wire parasitics; figures not valid
flow-3,5_2_droute,second synthesized depth 32,32.5,0.0,4.4,0,0,23362,extracted parasitics; before repair
flow-3,6_final,second synthesized depth 32,32.5,0.0,6.4,0,0,23452,extracted parasitics; after repair and incremental routing
eco-1,7_eco,second synthesized depth 32,32.5,0.0,7.9,0,0,23479,ECO stage with no edits; repair only
early-1,3_place,second synthesized depth 32,,,,,,,sign-off early run; taps pass; constraints fail on scan ports and exception comments
signoff-1,6_final,synthesized depth 15,met,0.0,met,0,0,,sign-off full1: func met at SS TT FF; shift removal -56 ps; ir VDD 11.0%; 238 deck markers
flow-4,6_final,synthesized depth 13 split marks,31.3,0.0,10.3,0,0,20266,sign-off layout6: crossings open; M6 and M7 strap width markers; scan port sdc
flow-5,3_place,synthesized depth 14 final,36.0,0.0,-12.5,0,,19576,ideal clocks; hold before repair
flow-5,4_cts,synthesized depth 14 final,14.8,0.0,6.0,,,20068,
flow-5,5_1_groute,synthesized depth 14 final,16.8,0.0,7.8,0,,20166,
flow-5,6_final,synthesized depth 14 final,15.9,0.0,10.4,0,0,20227,own checks pass; equivalence proved; scan shift passed
signoff-2,6_final,synthesized depth 14 final,met,0.0,met,0,0,,sign-off final1: every finished check passes but ir VSS 3.25%; routing tool item
flow-6,6_final,synthesized depth 14 final,15.9,0.0,10.4,0,0,20227,feed points one M7 pitch east; layout as flow-5
signoff-3,6_final,synthesized depth 14 final,met,0.0,met,0,0,,sign-off final2: all finished checks pass; ir VDD 2.38% VSS 2.74%; routing tool item; record row stale; every other check passes
flow-7,6_final,synthesized depth 14 final,15.9,0.0,10.4,0,0,20227,outline frozen at 227.610 x 151.200 um; layout as flow-6
routing-1,6_final,synthesized depth 14 final,,,,0,0,,sign-off routing alone: inside opens shorts top_layer top_supply_layer pass; rules stops at DRT-0233 (tool item)
clock-1,6_final,synthesized depth 14 final,,,,,,,clock target on sign-off's parasitics: clk 367.2 ps insertion 34.1 ps skew at SS; earlier 251.1 ps withdrawn
handoff-1,6_final,synthesized depth 14 final,,,,,,,hand-off views from the final database; 53 view items pass; read-back arcs within 2 ps at SS TT FF
mutants-1,rtl,89a1260,,,,,,,mutant check on the new bench: 28 of 30 and 18 of 20 caught; 4 survivors; none proved equivalent
signoff-4,6_final,synthesized depth 14 final,met,0.0,met,0,0,20227,whole sign-off of the frozen commit ae3df9e from a clean clone: SIGNOFF OPEN with the router tool item alone; 27 passed; every own check passed
release-1,6_final,synthesized depth 14 final,met,0.0,met,0,0,20227,release run of ae3df9e: SIGNOFF FAIL on the router rules tool item alone; 28 passed; record 34 of 34
signoff-5,6_final,synthesized depth 14 final,met,0.0,met,0,0,20227,whole sign-off of the frozen design at d2d9397 from a clean clone: SIGNOFF OPEN with the router tool item alone; 28 passed; record 34 of 34; final DEF byte for byte that of signoff-4
eco1-1,7_eco,ECO 1 on 6_final,met,0.0,met,0,0,20229,ECO 1 patch and stage: 8 registers changed; 20 cells added; 0 removed; 61 nets rerouted; flow slacks those of 1.0
eco1-3,7_eco,ECO 1 on 6_final,met,0.0,met,0,0,20229,first whole sign-off of ECO 1 from a clean clone of 84a7f8b: SIGNOFF FAIL on the router tool item alone; no pending row named vsf_eco1; 28 passed; every own check passed
eco1-4,7_eco,ECO 1 on 6_final,met,0.0,met,0,0,20229,whole sign-off of ECO 1 on the build of eco1-3 at 8840e38: SIGNOFF OPEN with the router tool item alone; 28 passed; 20 cells added; 61 nets rerouted
release-2,7_eco,ECO 1 on 6_final,met,0.0,met,0,0,20229,release run of 9147f73 (release 1.1): SIGNOFF FAIL on the router rules tool item alone; 29 passed; record 34 of 34
1150-1,6_final,grade 1150 at 0.868 ns,27.2,0.0,8.8,0,0,,first layout of the grade: sign-off slack power ir pass; VSS 2.998%; frozen fails on 722 moved pins
1150-2,5_1_groute,grade 1150 derate 0.06,19.5,,,,,,derate at synthesis: 85806 cells; global route overflow on 3 edges; not used
1150-3,6_final,grade 1150 M6 0.640,-9.5,,8.6,0,0,,M6 straps 0.640 um: VSS 2.92%; setup fails on m_spl_tready by 9.5 ps at SS
1150-4,6_final,grade 1150 pins of 1.0,1.6,0.0,9.7,0,0,20426,pins from the 1.0 DEF: frozen passes; VSS 3.0037% fails; m_spl_tready +1.6 ps
1150-5,6_final,grade 1150 pins of 1.0 and M6 0.640,26.9,0.0,9.9,0,0,20304,frozen slack electrical power ir pass: VDD 2.50% VSS 2.83% 122.9 mW; whole sign-off not run
1150-6,6_final,grade 1150 pins of 1.0 and M6 0.640,26.9,0.0,9.9,0,0,20304,whole sign-off of the grade on the build of c9db937: SIGNOFF FAIL on the router rules tool item alone (no vsf_1150 row yet); 28 passed; every own check passed; handoff-check after the top clock fix
1150-7,5_1_groute,grade 1150 range check bounded at synthesis,14.7,0.0,8.0,,,,trial: set_max_delay 760 on low_part to in_range at synthesis only; range check +26.3 ps (MAJx2 ripple) against +25.0 ps; SLVT in the northeast 9.5%; not used
release-3,6_final,grade 1150 pins of 1.0 and M6 0.640,26.9,0.0,9.9,0,0,20304,release run of 2fda5f9 (release 1.2): SIGNOFF FAIL on the router rules tool item alone; 29 passed; record 34 of 34; a first attempt ran out of memory beside another sign-off
signoff-6,6_final,1.0 ECO 1 and grade 1150,26.9,0.0,9.9,0,0,,make signoff at 2fda5f9 from a clean clone in 12423 s: SIGNOFF OPEN for vsf vsf_eco1 vsf_1150 with the router tool item alone; every own check passed
spares-1,6_final,release 1.3 base with spare flip-flops on the clock net,10.9,0.0,9.4,0,0,,flow report only: lattice pitches 16 17 18 um tried at placement; tree reached 407.3 ps; SLVT 9.1% and 9.1% in the northeast; not used
spares-2,6_final,release 1.3 base with spare flip-flops on their partners' leaves,21.2,0.0,9.9,0,0,20458,build of 16da3e7: sign-off slack and electrical pass; targets and spare check pass; clk 342.5 ps and 34.6 ps at SS; spare check fails on seven bad inputs
spares-3,6_final,release 1.3 base with spare flip-flops on their partners' leaves,21.2,0.0,9.9,0,0,20458,whole sign-off of the base on the build of spares-2: SIGNOFF FAIL on the router rules tool item alone (row added after it); 28 passed; drop 2.33% and 2.86%; 123.4 mW; every own check passed
release-4,6_final,release 1.3 base with spare flip-flops on their partners' leaves,21.2,0.0,9.9,0,0,20458,release run of 9235c83 (release 1.3): SIGNOFF FAIL on the router rules tool item alone; 29 passed; record 34 of 34
routing-2,6_final,1.0 ECO 1 and grade 1150,,,,,,,router check alone with signoff 1.6d on each: rules stops at DRT-0233 as before; the other five items pass
signoff-7,6_final,release 1.3 base with spare flip-flops on their partners' leaves,21.2,0.0,9.9,0,0,20458,make final signoff-spares at 9235c83 from a clean clone in 4543 s: SIGNOFF OPEN with the router tool item alone; every own check passed; DEF byte for byte; the whole make signoff not run
eco2-3,,ECO 2 patched copy (RTL model and bench),,,,,,,sign-off bench coverage and mutants on the patched copy: 12 runs pass in 8.3 s; 3.441 points a cycle; 926 of 926 lines and 335 of 335 branches; 28 of 30 and 18 of 20 mutants caught; the four survivors of 1.0
eco2-4,,release 1.3 RTL and final netlist with the bench of ECO 2,,,,,,,every run fails on the RTL and on the netlist from four starts: REVISION in all twelve; 1132 errors in banks; 70 in window; 1850 in reset; 17 to 25 in each random seed
eco2-5,,ECO 2 RTL with faults in scratch copies,,,,,,,noise in lane 0 only; bit 7 alone; noise merged; REVISION 0; two idle-bus revision flip-flops: each fails some run; the unqualified revision term in prdata_q[8] passes all twelve
eco2-6,,ECO 2 patched copy (RTL model and bench),,,,,,,make eco2-model eco2-sim-x eco2-sim-starts: six model files; four-state reset run; 36 of 36 start-state runs; all pass
eco2-1,7_eco,release 1.4 ECO 2 metal stage on 1.3,,,,,,,scratch route brought to a clean splice: one held net gave 955910 markers; terminals without access; spare_59_ao210 left out for an end-of-line pair; tie nets cut by overlap left opens; check_drc 0 at the end with 5 dead ends on lane 0's M5 stub
eco2-2,7_eco,release 1.4 ECO 2 metal stage on 1.3,12.4,0.0,10.1,0,0,20458,flow timer; check_drc 0; patch endpoints within 3.4 ps of 1.3; masks M2 V1 V2 M3 V3 M4; every own check passed; DEF eecbb5f3...6756
eco2-7,7_eco,release 1.4 ECO 2 metal stage on 1.3,20.2,0.0,9.9,0,0,20458,sign-off in two --only parts on the development build: every check passed but the router rules tool item; drop 2.33% and 2.86%; 123.4 mW; frozen 13 of 13; 27 nets rerouted
eco2-8,7_eco,release 1.4 ECO 2 metal stage on 1.3,,,,,,,four-state reset run of the ECO 2 bench on the ECO netlist: passes in about 7 s; fails on 1.3's netlist at its ID read
signoff-8,7_eco,release 1.4 ECO 2 metal stage on 1.3,20.2,0.0,9.9,0,0,20458,make final spares signoff-eco2 --record at 777e401 from a clean clone in 5203 s: SIGNOFF OPEN with the router tool item alone; 27 passed; every own check passed; DEFs of 1.3 and 1.4 byte for byte; the whole make signoff not run
release-5,7_eco,release 1.4 ECO 2 metal stage on 1.3,20.2,0.0,9.9,0,0,20458,release run of 777e401 with the record of signoff-8: SIGNOFF FAIL on the router rules tool item alone; 29 passed; record 34 of 34
routing-3,7_eco,release 1.4 ECO 2 metal stage on 1.3,,,,,,,router check alone with signoff 1.6d: rules stops at DRT-0233 as before; a trial technology without V9 and Pad (not the product's) passes 6 of 6 on 1.4's wiring with the Pad lines taken out of a copy of the DEF
power-1,7_eco,release 1.4 ECO 2 metal stage on 1.3,,,,,,,sign-off power and drop alone: 123.42 mW and 2.86%; per-instance table by unit and kind; spill macro ports 9.21 mW bank macro ports 42.25 mW registers 25.39 mW; expected savings set for release 1.5
power-2,5_1_groute,release 1.5 first layouts,,,,5,,,step 1 and 1.5 overflowed over the east spill macro with the spill channel at 50%; 75% routed; then spare clock slew 71.2 ps; west 60 to 88 ps late from a BUFx3 on a long clock branch; bank row past 8 south pins; fixed in power/flow.patch
power-3,6_final,release 1.4 to 1.5 by measure,,,,,,,sign-off power and drop alone on routed layouts of steps 0 to 2: 123.04 114.67 109.84 mW; 1.5 102.36 mW in signoff-9; savings 8.37 4.83 7.48 mW against 8.6 5.5 4.8 expected
power-4,6_final,release 1.5 development build,-0.9,-1.1,8.3,0,0,,two whole sign-offs: rtl ($mem_v2) and clock slew first; then setup -0.9 ps on m_spl_tready to ren_in and port skew 51.9 ps; router tool item; 102.93 and 102.99 mW
power-5,6_final,release 1.5,,,,,0,,own checks of the release commit: targets (utilization 57.42% waived) spares scan shift equivalence four-state start states views and the comparison with 1.4 (10 of 10) all pass
signoff-9,6_final,release 1.5,17.5,0.0,8.4,0,0,20418,make final power signoff-power --record at 2960a6f from a clean clone in 5113 s: SIGNOFF OPEN with the router tool item alone; 27 passed; every own check passed; 102.36 mW; drop 1.79% and 2.50%
signoff-10,6_final,release 1.0 from the commit of release 1.5,,,,,,,make final signoff-frozen from a clean clone of 2960a6f: every own check passed and the DEF is 1.0's; sign-off killed when three sign-offs held the memory; a second start stopped by hand to keep the release run; no verdict
release-6,6_final,release 1.5,17.5,0.0,8.4,0,0,20418,release run of 2960a6f with the record of signoff-9: SIGNOFF FAIL on the router rules tool item alone; 29 passed; lock 3 of 3; record 34 of 34
path-1,6_final,release 1.5,17.3,,,,,,paths through the stem of s_pts_tkeep[17] in the flow timer: five hold buffers (108.4 ps SS and 56.5 ps FF) serve the input slice register m_data[273] (hold +27.8 ps at FF); the counter increment[14] has hold +87.5 ps at FF and setup +17.3 ps at SS
signoff-11,all,releases 1.0 to 1.5 from a fresh clone of 21826c9,17.5,0.0,7.7,0,0,,make signoff THREADS=8 SIGNOFF_FLAGS=--record in two lanes in 12692 s: six DEFs byte for byte; every own check passed; six sign-offs SIGNOFF OPEN with the router tool item alone; record unchanged; least memory available 2.3 GiB
macro-1,6_final,releases 1.0 to 1.5 laid out again with the macros' check derate at ad001c2,11.7,0.0,8.7,0,0,20486,trial layouts (1.0's flow figures given); 1.0's sign-off SIGNOFF OPEN with the router tool item alone but clk skew 82.4 ps and a view read-back 5.5 ps off; 1.1 skew 82.4 ps; 1.3 scan chain list 8 of 9; not released; the released layouts meet the derate (probe on sign-off's parasitics)
signoff-12,all,releases 1.0 to 1.5 as released with the macros' check derate,17.5,0.0,2.7,,,,timing checks (--only timing) and the views' check of every release at 435fdc6: all passed; DEFs byte for byte; 1.4's first timing run killed for memory with four runs side by side and run again
mutants-3,rtl,sorter and window; spill unit,,,,,,,survivors 0 28 and 108 proved equivalent by k-induction (window 412 s; spill under 1 s); each property failed on a reachable instance of its mutant; covers reached
signoff-13,all,releases 1.0 to 1.5 from a fresh clone of 4fad6e7,17.5,0.0,2.7,0,0,,make signoff THREADS=8 SIGNOFF_FLAGS=--record with the macros' check derate in every check; two lanes in 16858 s: six DEFs byte for byte; every own check passed; six sign-offs SIGNOFF OPEN with the router tool item alone (DRT-0233 again); record rewritten with the derate's hold and setup figures; least memory available 5.3 GiB
