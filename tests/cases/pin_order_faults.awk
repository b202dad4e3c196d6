BEGIN { FS = OFS = "\t" }
$1 == "s_axis_tdata[3]" { $5 = "861.600" }
$1 == "s_axis_tdata[4]" { $5 = "860.640" }
$1 == "r0_rxd[0]" { $3 = "east" }
$1 == "m_axis_tlast" { next }
{ print }
END {
  print "s_axis_send[12]", "output", "south", "Metal4", "933.600", "data", "core_clk"
  print "s_axis_send[13]", "output", "south", "Metal4", "1520.400", "data", "core_clk"
}
