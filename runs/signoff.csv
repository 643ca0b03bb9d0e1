name,figure,value
pelister_ctm,bench_cycles_per_sample,2
pelister_ctm,cell_area_um2,809805
pelister_ctm,core_area_um2,5.5378e+06
pelister_ctm,die_area_um2,5.6454e+06
pelister_ctm,excepted_endpoints,748
pelister_ctm,exceptions,23
pelister_ctm,hold_slack_ns,0.032299
pelister_ctm,max_delays_ns,10
pelister_ctm,period_ns,10
pelister_ctm,power_mw,50.0313
pelister_ctm,setup_slack_ns,1.33224
pelister_ctm,synth_cells,34741
pelister_ctm,timed_endpoints,47982
pelister_ctm,wire_length_um,2.83715e+06
pelister_ctm-eco,bench_cycles_per_sample,2
pelister_ctm-eco,cell_area_um2,810249
pelister_ctm-eco,core_area_um2,5.5378e+06
pelister_ctm-eco,die_area_um2,5.6454e+06
pelister_ctm-eco,excepted_endpoints,748
pelister_ctm-eco,exceptions,23
pelister_ctm-eco,hold_slack_ns,0.032298
pelister_ctm-eco,max_delays_ns,10
pelister_ctm-eco,period_ns,10
pelister_ctm-eco,power_mw,50.0454
pelister_ctm-eco,setup_slack_ns,1.33222
pelister_ctm-eco,synth_cells,34731
pelister_ctm-eco,timed_endpoints,47982
pelister_ctm-eco,wire_length_um,2.88805e+06
pelister_ctm_125,bench_cycles_per_sample,2
pelister_ctm_125,cell_area_um2,818997
pelister_ctm_125,core_area_um2,5.5378e+06
pelister_ctm_125,die_area_um2,5.6454e+06
pelister_ctm_125,excepted_endpoints,1264
pelister_ctm_125,exceptions,31
pelister_ctm_125,hold_slack_ns,0.036235
pelister_ctm_125,max_delays_ns,8
pelister_ctm_125,multicycles,3
pelister_ctm_125,period_ns,8
pelister_ctm_125,power_mw,61.992
pelister_ctm_125,setup_slack_ns,0.112679
pelister_ctm_125,synth_cells,35101
pelister_ctm_125,timed_endpoints,48074
pelister_ctm_125,wire_length_um,2.86489e+06
pelister_ctm_125_lp,bench_cycles_per_sample,2
pelister_ctm_125_lp,cell_area_um2,803990
pelister_ctm_125_lp,core_area_um2,5.5378e+06
pelister_ctm_125_lp,die_area_um2,5.6454e+06
pelister_ctm_125_lp,excepted_endpoints,1260
pelister_ctm_125_lp,exceptions,31
pelister_ctm_125_lp,hold_slack_ns,0.072921
pelister_ctm_125_lp,max_delays_ns,8
pelister_ctm_125_lp,multicycles,3
pelister_ctm_125_lp,period_ns,8
pelister_ctm_125_lp,power_mw,45.5209
pelister_ctm_125_lp,setup_slack_ns,0.058764
pelister_ctm_125_lp,synth_cells,26124
pelister_ctm_125_lp,timed_endpoints,49494
pelister_ctm_125_lp,wire_length_um,2.48031e+06
pelister_ctm_125_lp-mf,bench_cycles_per_sample,2
pelister_ctm_125_lp-mf,cell_area_um2,817316
pelister_ctm_125_lp-mf,core_area_um2,5.5378e+06
pelister_ctm_125_lp-mf,die_area_um2,5.6454e+06
pelister_ctm_125_lp-mf,excepted_endpoints,1260
pelister_ctm_125_lp-mf,exceptions,31
pelister_ctm_125_lp-mf,hold_slack_ns,0.057003
pelister_ctm_125_lp-mf,max_delays_ns,8
pelister_ctm_125_lp-mf,multicycles,3
pelister_ctm_125_lp-mf,period_ns,8
pelister_ctm_125_lp-mf,power_mw,45.6969
pelister_ctm_125_lp-mf,setup_slack_ns,0.248176
pelister_ctm_125_lp-mf,synth_cells,26378
pelister_ctm_125_lp-mf,timed_endpoints,49800
pelister_ctm_125_lp-mf,wire_length_um,2.52964e+06
pelister_ctm_125_lp-rv,bench_cycles_per_sample,2
pelister_ctm_125_lp-rv,cell_area_um2,822086
pelister_ctm_125_lp-rv,core_area_um2,5.5378e+06
pelister_ctm_125_lp-rv,die_area_um2,5.6454e+06
pelister_ctm_125_lp-rv,excepted_endpoints,1256
pelister_ctm_125_lp-rv,exceptions,31
pelister_ctm_125_lp-rv,hold_slack_ns,0.084337
pelister_ctm_125_lp-rv,max_delays_ns,8
pelister_ctm_125_lp-rv,multicycles,3
pelister_ctm_125_lp-rv,period_ns,8
pelister_ctm_125_lp-rv,power_mw,45.7363
pelister_ctm_125_lp-rv,setup_slack_ns,0.248541
pelister_ctm_125_lp-rv,synth_cells,26331
pelister_ctm_125_lp-rv,timed_endpoints,49893
pelister_ctm_125_lp-rv,wire_length_um,2.50964e+06
pelister_ctm_125_lp-spare,bench_cycles_per_sample,2
pelister_ctm_125_lp-spare,cell_area_um2,817316
pelister_ctm_125_lp-spare,core_area_um2,5.5378e+06
pelister_ctm_125_lp-spare,die_area_um2,5.6454e+06
pelister_ctm_125_lp-spare,excepted_endpoints,1260
pelister_ctm_125_lp-spare,exceptions,31
pelister_ctm_125_lp-spare,hold_slack_ns,0.057018
pelister_ctm_125_lp-spare,max_delays_ns,8
pelister_ctm_125_lp-spare,multicycles,3
pelister_ctm_125_lp-spare,period_ns,8
pelister_ctm_125_lp-spare,power_mw,45.6883
pelister_ctm_125_lp-spare,setup_slack_ns,0.253063
pelister_ctm_125_lp-spare,synth_cells,26124
pelister_ctm_125_lp-spare,timed_endpoints,49791
pelister_ctm_125_lp-spare,wire_length_um,2.49216e+06
