name,figure,value
iq_tile,cell_area_um2,6196.41
iq_tile,core_area_um2,9192.4
iq_tile,die_area_um2,9706.78
iq_tile,synth_cells,41505
