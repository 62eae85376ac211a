run,record,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,shift_hold_ps
1,01_first_placement.rst,NUM_THRESH 4,placement,-15.8,-43.7,18.9,2 gcell edges,not routed,7717,51910,
2,02_macro_ties.rst,NUM_THRESH 4,placement,29.1,0.0,17.7,not measured,not routed,7718,51818,
3,03_power_grid.rst,NUM_THRESH 4,placement,30.4,0.0,18.0,5 gcell edges,not routed,7718,51818,
4,04_scan_outputs.rst,NUM_THRESH 4,placement,27.9,0.0,19.5,1 gcell edge,not routed,7722,51886,
5,05_scan_port_buffers.rst,NUM_THRESH 4,placement,16.6,0.0,19.6,1 gcell edge,not routed,7719,51859,
6,06_size.rst,NUM_THRESH 3,placement,-46.3,-53.8,18.0,2 gcell edges,not routed,7452,49613,
8,08_base_placement.rst,NUM_THRESH 3,placement,15.3,0.0,16.3,not measured,not routed,7470,49976,
9,09_clock_tree.rst,NUM_THRESH 3,clock tree,34.0,0.0,6.9,not routed,not routed,7738,53497,
10,10_macro_pin_access.rst,NUM_THRESH 3,detailed route,35.7,0.0,7.5,0,0,7819,54886,
11,11_first_signoff.rst,NUM_THRESH 3,sign-off,43.5,0.0,-58.8,0,0,7815,54648,
12,12_signoff.rst,NUM_THRESH 3,sign-off,56.2,0.0,6.6,0,0,7749,54486,
13,13_signoff_record.rst,NUM_THRESH 3,sign-off,51.2,0.0,6.6,0,0,7819,54886,
14,14_signoff_audit.rst,NUM_THRESH 3,sign-off,51.2,0.0,6.6,0,0,7819,54886,
15,15_second_review.rst,NUM_THRESH 3,sign-off,43.5,0.0,5.3,0,0,9328,64214,
16,16_signoff.rst,NUM_THRESH 3,sign-off,43.5,0.0,5.3,0,0,9328,64214,
17,17_exceptions.rst,NUM_THRESH 3,constraint checks,43.5,0.0,5.3,0,0,9328,64214,
18,18_eco.rst,ECO under the updated kit,sign-off,34.7,0.0,7.0,0,0,9328,64443,
19,19_signoff.rst,NUM_THRESH 3,sign-off,43.5,0.0,5.3,0,0,9328,64214,
20,20_release.rst,frozen block and ECO,release sign-off,43.5 / 34.7,0.0,5.3 / 7.0,0,0,9328,64214 / 64443,
21,21_cost_centres.rst,ECO under the updated kit,measurement,34.7,0.0,7.0,0,0,9328,64443,
22,22_revb_trials.rst,revision B trials 1 to 17,routed trials,32.0 (flow timer),0.0,7.5 (trial 15),0,0,9317,64014,
23,23_revb_signoff.rst,revision B,sign-off,47.5,0.0,4.4,0,0,9328,64177,
24,24_release.rst,frozen block / ECO / revision B,release sign-off,43.5 / 34.7 / 45.5,0.0,5.3 / 7.0 / 7.7,0,0,9328 / 9328 / 9328,64214 / 64443 / 64177,5.3 / 7.0 / 7.7
25,25_revc_measure.rst,revision B at 1.000 ns (sign-off parasitics),measurement,-66.7,-9427.8,7.7,0,0,9328,64177,7.7
26,26_revc.rst,revision C,sign-off,45.2,0.0,6.0,0,0,9467,65576,6.0
27,27_release.rst,frozen block / ECO / revision B / revision C,release sign-off,43.5 / 34.7 / 45.5 / 45.2,0.0,5.3 / 7.0 / 7.7 / 6.0,0,0,9328 / 9328 / 9328 / 9467,64214 / 64443 / 64177 / 65576,5.3 / 7.0 / 7.7 / 6.0
28,28_revd1_rtl.rst,D1's RTL,RTL proof,not measured,not measured,not measured,not routed,not routed,not measured,not measured,
29,29_revd1_bench.rst,testbench on all six configurations,bench,not measured,not measured,not measured,not routed,not routed,not measured,not measured,
30,30_revd.rst,revision D,sign-off,53.4,0.0,9.9,0,0,9672,66802,9.9
31,31_revd1_metal.rst,D1 metal-only,final timing (own check),-747.5,-12980.7,9.9,0,0 (router's check),9672,66802,9.9
32,32_revd1_fallback.rst,D1 all-layer fallback,sign-off without bench and project checks,52.5,0.0,9.9,0,0,9683,66921,9.9
33,33_signoff_revd_revd1.rst,revision D,sign-off with record,53.4,0.0,9.9,0,0,9672,66802,9.9
34,33_signoff_revd_revd1.rst,D1 (all-layer fallback),sign-off with record,52.5,0.0,9.9,0,0,9683,66921,9.9
35,35_release.rst,frozen block / ECO / revision B / revision C / revision D / D1,release sign-off,43.5 / 34.7 / 45.5 / 45.2 / 53.4 / 52.5,0.0,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9,0,0,9328 / 9328 / 9328 / 9467 / 9672 / 9683,64214 / 64443 / 64177 / 65576 / 66802 / 66921,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9
36,36_handoff_models.rst,frozen block / ECO / revision B / revision C / revision D / D1,hand-off models and release sign-off,43.5 / 34.7 / 45.5 / 45.2 / 53.4 / 52.5,0.0,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9,0,0,9328 / 9328 / 9328 / 9467 / 9672 / 9683,64214 / 64443 / 64177 / 65576 / 66802 / 66921,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9
37,37_freeslots_spec.rst,frozen block / ECO / revision B / revision C / revision D / D1,specification change and release sign-off,43.5 / 34.7 / 45.5 / 45.2 / 53.4 / 52.5,0.0,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9,0,0,9328 / 9328 / 9328 / 9467 / 9672 / 9683,64214 / 64443 / 64177 / 65576 / 66802 / 66921,5.3 / 7.0 / 7.7 / 6.0 / 9.9 / 9.9
