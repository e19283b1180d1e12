# Result table trial synthesis

# read
read_liberty -lib build/trial/lib/fakeram7_2048x39.lib
read_verilog flow/trial/rt_trial.v
hierarchy -check -top rt_trial

# map
synth -top rt_trial -flatten
dfflibmap -liberty build/trial/lib/cells.lib
abc -liberty build/trial/lib/cells.lib
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets -ports

# write
stat -liberty build/trial/lib/cells.lib
write_verilog -noattr -noexpr build/trial/rt_trial.v
