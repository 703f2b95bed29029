set "::so::activity(clk)" {2.35018e+08 0.499979}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(clkbuf_0_clk.A)" {2.35018e+08 0.499979}
set "::so::activity(clkbuf_0_clk.X)" {2.35018e+08 0.499979}
set "::so::activity(stage_valid\$_DFF_PP0_.CLK)" {2.35018e+08 0.499979}
set "::so::activity(stage_valid\$_DFF_PP0_.D)" {3.10562e+07 0.351204}
set "::so::activity(stage_valid\$_DFF_PP0_.Q)" {3.10562e+07 0.351204}
set "::so::activity(stage_valid\$_DFF_PP0_.RESET_B)" {0 1}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.CLK)" {2.35018e+08 0.499979}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.D)" {4.51307e+07 0.502113}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.Q)" {4.51307e+07 0.502113}
set "::so::activity(u_unit.data\[1\]\$_DFF_P_.CLK)" {2.35018e+08 0.499979}
set "::so::activity(u_unit.data\[1\]\$_DFF_P_.D)" {3.98822e+07 0.488207}
set "::so::activity(u_unit.data\[1\]\$_DFF_P_.Q)" {3.98822e+07 0.488207}
set "::so::activity(g_lane\[0\].u_lane.score\[0\]\$_DFF_P_.CLK)" {2.35018e+08 0.499979}
set "::so::activity(g_lane\[0\].u_lane.score\[0\]\$_DFF_P_.D)" {5.20054e+07 0.412830}
set "::so::activity(g_lane\[0\].u_lane.score\[0\]\$_DFF_P_.Q)" {5.20054e+07 0.412830}
set "::so::activity(u_table.u_macro.A_CLK)" {2.35018e+08 0.499979}
set "::so::activity(u_table.u_macro.A_MEN)" {1.87015e+07 0.421356}
set "::so::activity(u_table.u_macro.A_WEN)" {4.70036e+06 0.102118}
set "::so::activity(u_table.u_macro.A_REN)" {1.62913e+07 0.897882}
set "::so::activity(u_table.u_macro.A_DLY)" {0 1}
set "::so::activity(_001_.Y)" {3.82214e+07 0.311004}
set "::so::activity(_002_.Y)" {3.82214e+07 0.688996}
set "::so::activity(rebuffer1.X)" {3.82214e+07 0.688996}
set "::so::activity(hold2.X)" {3.82214e+07 0.688996}
set "::so::activity(input1.X)" {2.11043e+07 0.254781}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
