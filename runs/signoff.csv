name,figure,value
zrop-eco,bench_hits_per_kcycle,4000
zrop-eco,cell_area_um2,3652.39
zrop-eco,core_area_um2,75122.2
zrop-eco,die_area_um2,75573.8
zrop-eco,excepted_endpoints,320
zrop-eco,exceptions,16
zrop-eco,hold_slack_ns,0.009042
zrop-eco,max_delays_ns,1.176
zrop-eco,period_ns,1.176
zrop-eco,power_mw,271.89
zrop-eco,setup_slack_ns,0.054931
zrop-eco,synth_cells,20463
zrop-eco,timed_endpoints,24209
zrop-eco,wire_length_um,166015
zrop-final,bench_hits_per_kcycle,4000
zrop-final,cell_area_um2,3577.45
zrop-final,core_area_um2,75122.2
zrop-final,die_area_um2,75573.8
zrop-final,excepted_endpoints,200
zrop-final,exceptions,16
zrop-final,hold_slack_ns,0.010036
zrop-final,max_delays_ns,1.176
zrop-final,period_ns,1.176
zrop-final,power_mw,271.88
zrop-final,setup_slack_ns,0.048841
zrop-final,synth_cells,19952
zrop-final,timed_endpoints,23815
zrop-final,wire_length_um,161975
zrop_bank-final,bench_hits_per_kcycle,4000
zrop_bank-final,cell_area_um2,2028.75
zrop_bank-final,core_area_um2,7957.88
zrop_bank-final,die_area_um2,7989.84
zrop_bank-final,excepted_endpoints,0
zrop_bank-final,exceptions,5
zrop_bank-final,hold_slack_ns,0.006413
zrop_bank-final,period_ns,1.176
zrop_bank-final,power_mw,64.4831
zrop_bank-final,setup_slack_ns,0.202166
zrop_bank-final,synth_cells,13475
zrop_bank-final,timed_endpoints,10202
zrop_bank-final,wire_length_um,105567
zrop_ingress-final,bench_hits_per_kcycle,4000
zrop_ingress-final,cell_area_um2,4688.48
zrop_ingress-final,core_area_um2,9043.33
zrop_ingress-final,die_area_um2,9196.13
zrop_ingress-final,excepted_endpoints,0
zrop_ingress-final,exceptions,5
zrop_ingress-final,hold_slack_ns,0.010209
zrop_ingress-final,period_ns,1.176
zrop_ingress-final,power_mw,8.20043
zrop_ingress-final,setup_slack_ns,0.048767
zrop_ingress-final,synth_cells,32948
zrop_ingress-final,timed_endpoints,16285
zrop_ingress-final,wire_length_um,334999
