# Trial picture

# read the routed trial
set run $::env(TRIAL_RUN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_def build/trial/$run/route.def

# draw
# The mesh above M7 would hide the macro pins, so M8 and M9 stay off.
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
save_image -width 1600 doc/img/rt_trial_$run.png
puts "picture: doc/img/rt_trial_$run.png"
