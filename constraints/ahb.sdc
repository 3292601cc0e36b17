# ---------------------------------------------------------------------------
# ahb.sdc  Fabric clock and AHB-Lite port budgets
# ---------------------------------------------------------------------------

create_clock -name hclk -period 20.0 [get_ports hclk]

# The fabric balances its own tree to the hclk pin, so the bus launches and
# captures at pin time. Budgets therefore count from the pin, not from the
# mean arrival at the registers. hresetn is released in step with hclk and
# is timed like the bus.
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

set_input_delay  -clock hclk -min  0.0 $ahb_inputs
set_input_delay  -clock hclk -max 11.0 $ahb_inputs
set_output_delay -clock hclk -min  0.0 $ahb_outputs
set_output_delay -clock hclk -max 10.0 $ahb_outputs
