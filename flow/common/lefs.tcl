# ============================================================================
# lefs.tcl  Physical views of the kit and the macros
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
