# One flop clock pin and a pin of no cell are set; every other pin is left without activity
set "::so::activity(clk)" {2.2e+09 0.5}
set "::so::activity(u_framer.first_flop.CLK)" {2.2e+09 0.5}
set "::so::activity(u_framer.third_flop.QN)" {1.1e+08 0.5}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
