name,figure,value
smem,cell_area_um2,9267.76
smem,core_area_um2,40030.8
smem,die_area_um2,41887.8
smem,hold_slack_ns,-0.079711
smem,period_ns,0.909
smem,power_mw,108.721
smem,setup_slack_ns,-0.004012
smem,synth_cells,50157
smem,wire_length_um,792329
