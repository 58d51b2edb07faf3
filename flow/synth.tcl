yosys -import

read_verilog {*}$::env(RTL_SOURCES)

synth_ecp5 -nowidelut -top rtt_top
check -assert
stat

write_json $::env(SYNTH_JSON)
