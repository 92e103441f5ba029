# Metal revision 1 on the final revision's spares
#
# Each gate: its name, its group, the spare it takes (the cell's name inside a cluster), the inputs that leave
# the tie net with their sources, and its output net. The gates of a group share one cluster. A source is a net
# by name, @TARGET or @TARGET- for the net that the net-function report finds equal to TARGET or to its
# inverse, pin:INSTANCE/PIN for the net on that pin now, the output of another gate, or =hi for the HI output
# of the cluster's tie cell. Inputs not named stay on the cluster's tie net.

# The read group sits by the read-data flop and the decode terms, the flag group by the STATUS index and the
# drop step. Weak gates drive the read-data bit's input and the STATUS index, so each reaches only a spare of
# its own cluster, the decode term comes from its inverter rather than its NAND3, and the signals between
# the clusters (status_n, clear_n, seen_n) come from an inverter or a NAND gate, whose drive carries the
# 200 um between them within the slew limit.
set metal_gates {
    read_data_n      read  inva  {A pin:u_regs.ack_rdata[1]$_DFFE_PP_/D}                   read_data_n
    read_bit1        read  oai21 {A1 status_select_n A2 seen_n B1 read_data_n}             read_bit1
    status_write_n   read  nor2  {A u_regs.access_write B status_n}                        status_write_n
    status_csr       read  mux2  {A0 status_write_n S @csr_only-}                          status_csr
    status_select_n  read  aoi21 {A1 @decode_only A2 status_csr}                           status_select_n
    status_select    read  invb  {A status_select_n}                                       status_select
    clear_n          read  nand2 {A status_select B @answer}                               clear_n
    status_n         flag  inva  {A @status_index}                                         status_n
    drops_low        flag  mux2  {A0 u_regs.drop_step[0] S u_regs.drop_step[1] A1 =hi}     drops_low
    drops_high_n     flag  nor2  {A u_regs.drop_step[2] B u_regs.drop_step[3]}             drops_high_n
    hold_n           flag  aoi21 {A1 u_regs.drop_seen A2 clear_n B1 drops_low}             hold_n
    seen_next        flag  nand2 {A hold_n B drops_high_n}                                 seen_next
    drop_seen        flag  dff   {D seen_next CLK pin:u_regs.drop_step[0]$_DFF_PP0_/CLK
                                  RESET_B pin:u_regs.drop_step[0]$_DFF_PP0_/RESET_B}      u_regs.drop_seen
    seen_n           flag  invb  {A u_regs.drop_seen}                                      seen_n
}

# pins that leave their net for a gate's output
set metal_moves {
    u_regs.ack_rdata[1]$_DFFE_PP_/D  read_bit1
}

# the revision byte: bit 0 of ID from the tie cell's HI output
set metal_ties {
    u_regs.u_revision.tie0  HI
}
