name,figure,value
iq_tile,cell_area_um2,6196.41
iq_tile,core_area_um2,9192.4
iq_tile,die_area_um2,9706.78
iq_tile,hold_slack_ns,0.008357
iq_tile,period_ns,1.25
iq_tile,power_mw,9.80267
iq_tile,setup_slack_ns,0.026815
iq_tile,synth_cells,41505
iq_tile,wire_length_um,395089
