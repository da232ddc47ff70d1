# Port arcs of the view comparison

# Ports compared, each timed against clk_core
set compared_inputs {desc_valid desc_kind[1] desc_data[0] desc_data[300] desc_data[511] die0_ready die3_ready}
set compared_outputs {desc_ready die0_valid die3_valid die0_data[0] die1_data[31] die2_data[58] die3_data[17]}

# Time the compared ports with no budget outside the block
# With zero port delays and no clock uncertainty, an input's setup and hold and an output's clock-to-output delays
# follow from the port's slack alone, so a flat netlist and a timing model give the same figures.
proc time_ports {inputs outputs} {
  set_clock_uncertainty 0 [all_clocks]
  foreach port $inputs {
    set_input_delay 0 -clock clk_core [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0 -clock clk_core [get_ports $port]
  }
  set period [get_property [get_clocks clk_core] period]
  set arcs {}
  foreach port $inputs {
    set object [get_ports $port]
    dict set arcs $port setup [expr {$period - [get_property $object slack_max]}]
    dict set arcs $port hold [expr {-[get_property $object slack_min]}]
  }
  foreach port $outputs {
    set object [get_ports $port]
    dict set arcs $port output_max [expr {$period - [get_property $object slack_max]}]
    dict set arcs $port output_min [get_property $object slack_min]
  }
  return $arcs
}
