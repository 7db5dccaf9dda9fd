# Release 1.3 on the release 1.2 base: the early overflow interrupt (DROP) by metal alone
#
# The patch logic's inputs are the base's register outputs and ports, by pin, and the old drivers of the two
# outputs that change. Its outputs take over the input pin of each changed port's output buffer. The three
# new registers go on spare flops clocked from the leaf of IRQ_STATUS's own flops, in the fabric chain
# beside them. The ID revision goes from 0x01 to 0x02 by moving the loads of bits 1 and 0 to the other tie.

set spare_flop_master SDFHx1_ASAP7_75t_L

# Base signals, from the pins that drive them (flops give QN, so these are inverted). Flops that drive a
# port or a crossing's output carry that net's name.
set regs {u_regs.}
set eco_inputs [dict create \
  phase_valid_n   "${regs}phase_valid_q\$_DFFE_PP_/QN" \
  phase_write_n   "${regs}phase_write_q\$_DFFE_PP_/QN" \
  ready_n         "ahb_readyout\$_SDFF_PP1_/QN" \
  resp_n          "ahb_resp\$_SDFFE_PP0P_/QN" \
  snapshot_seen_n "${regs}snapshot_seen_q\$_SDFFE_PP0P_/QN" \
  status_valid_n  "status_valid\$_SDFF_PN0_/QN" \
  overflow_n      "status_word\\\[5\\\]\$_DFFE_PP_/QN" \
  fabric_rst      [net_driver_pin fabric_rst] \
  wdata_4         [port_buffer_pin {ahb_wdata[4]} Y] \
  irq_old         [net_driver_pin [[[find_iterm [port_buffer_pin irq A]] getNet] getName]] \
  rdata_4_old     [net_driver_pin [[[find_iterm [port_buffer_pin {ahb_rdata[4]} A]] getNet] getName]] \
]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set eco_inputs phase_index_n_$bit "${regs}phase_index_q\\\[$bit\\\]\$_DFFE_PP_/QN"
}

# Outputs and the pins they take over
set eco_outputs [dict create \
  irq_new     [list [port_buffer_pin irq A]] \
  rdata_4_new [list [port_buffer_pin {ahb_rdata[4]} A]] \
]

# New registers: name, next state, output (QN), and a pin on the clock leaf they join
set leaf "${regs}irq_status_q\\\[0\\\]\$_SDFF_PN0_/CLK"
set eco_flops [list \
  [list drop_q          drop_d          drop_n          $leaf] \
  [list enable_4_q      enable_4_d      enable_4_n      $leaf] \
  [list last_overflow_q last_overflow_d last_overflow_n $leaf] \
]
# Scan enable from the leaf buffer beside the AHB spare groups, which drives the command register's flops there.
# IRQ_STATUS's own leaf is driven from 120 um to the west: with the new flops on it, its reroute in the trial
# took 61 um of M2 and its 21 pins reached 0.53 ns of slew, against the limit of 0.32 ns.
set eco_scan_enable "command_word\\\[70\\\]\$_DFFE_PP_/SE"
# The new flops join the fabric chain (15) just before IRQ_STATUS bit 0, among their own logic
set eco_chain 15
set eco_chain_before "${regs}irq_status_q\\\[0\\\]\$_SDFF_PN0_/SI"
# Shift hold: each new flop's scan input is fed through a spare buffer
set eco_scan_buffer BUFx4_ASAP7_75t_L

# ID revision 0x01 to 0x02: load of bit 0 to its tie-low, load of bit 1 to its tie-high
set revision {u_regs.u_id_revision.gen_bit}
set eco_tie_moves {}
foreach {bit from to} {0 high low 1 low high} {
  set old_net [iterm_net "$revision\\\[$bit\\\].u_$from/[expr {$from eq "high" ? "H" : "L"}]"]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend eco_tie_moves "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        "$revision\\\[$bit\\\].u_$to/[expr {$to eq "high" ? "H" : "L"}]"
    }
  }
}
