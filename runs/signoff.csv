name,figure,value
zrop-final,bench_hits_per_kcycle,4000
zrop-final,cell_area_um2,3930.78
zrop-final,core_area_um2,84457.2
zrop-final,die_area_um2,84887.8
zrop-final,excepted_endpoints,200
zrop-final,exceptions,16
zrop-final,hold_slack_ns,0.007037
zrop-final,max_delays_ns,1.176
zrop-final,period_ns,1.176
zrop-final,power_mw,272.321
zrop-final,setup_slack_ns,0.04879
zrop-final,synth_cells,19952
zrop-final,timed_endpoints,23815
zrop-final,wire_length_um,185849
zrop_bank-final,bench_hits_per_kcycle,4000
zrop_bank-final,cell_area_um2,2146
zrop_bank-final,core_area_um2,8248.31
zrop_bank-final,die_area_um2,8281.44
zrop_bank-final,excepted_endpoints,0
zrop_bank-final,exceptions,5
zrop_bank-final,hold_slack_ns,0.01248
zrop_bank-final,period_ns,1.176
zrop_bank-final,power_mw,64.4641
zrop_bank-final,setup_slack_ns,0.214814
zrop_bank-final,synth_cells,13475
zrop_bank-final,timed_endpoints,10202
zrop_bank-final,wire_length_um,106795
zrop_ingress-final,bench_hits_per_kcycle,4000
zrop_ingress-final,cell_area_um2,4830.6
zrop_ingress-final,core_area_um2,9491.58
zrop_ingress-final,die_area_um2,9650.68
zrop_ingress-final,excepted_endpoints,0
zrop_ingress-final,exceptions,5
zrop_ingress-final,hold_slack_ns,0.004414
zrop_ingress-final,period_ns,1.176
zrop_ingress-final,power_mw,8.26491
zrop_ingress-final,setup_slack_ns,0.168574
zrop_ingress-final,synth_cells,32948
zrop_ingress-final,timed_endpoints,16285
zrop_ingress-final,wire_length_um,298565
