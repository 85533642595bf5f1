source flow/setup.tcl

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# NETLIST
read_verilog $::env(SYNTH_NETLIST)
link_design tkm
design_settings

write_db $::env(STAGE_DB)
