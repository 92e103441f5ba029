# Metal revision 1 on the final revision's spares
#
# Each gate: its name, the spare it takes (the cell's name inside a cluster), the inputs that leave the tie net
# with their sources, and its output net. A source is a net by name, @TARGET or @TARGET- for the net that the
# net-function report finds equal to TARGET or to its inverse, pin:INSTANCE/PIN for the net on that pin now,
# or the output of an earlier gate. Inputs not named stay on the cluster's tie net.

# status read select: decode state, CSR space, STATUS index, read
set metal_gates {
    status_both       mux2  {A1 @csr_only S @status_index}                               status_both
    decode_read       mux2  {A0 @decode_only S u_regs.access_write}                       decode_read
    status_select_n   nand2 {A status_both B decode_read}                                 status_select_n
    status_select     inva  {A status_select_n}                                           status_select
    clear_n           oai21 {A1 status_select B1 @answer}                                 clear_n
    drops_low         nor2  {A u_regs.drop_step[0] B u_regs.drop_step[1]}                 drops_low
    drops_high        nor2  {A u_regs.drop_step[2] B u_regs.drop_step[3]}                 drops_high
    drops             nand2 {A drops_low B drops_high}                                    drops
    seen_next_n       aoi21 {A1 u_regs.drop_seen A2 clear_n B1 drops}                     seen_next_n
    seen_next         invb  {A seen_next_n}                                               seen_next
    drop_seen         dff   {D seen_next CLK pin:u_regs.drop_step[0]$_DFF_PP0_/CLK
                             RESET_B pin:u_regs.drop_step[0]$_DFF_PP0_/RESET_B}          u_regs.drop_seen
    read_bit1_n       aoi21 {A1 status_select A2 u_regs.drop_seen
                             B1 pin:u_regs.ack_rdata[1]$_DFFE_PP_/D}                      read_bit1_n
    read_bit1         inva  {A read_bit1_n}                                               read_bit1
}

# pins that leave their net for a gate's output
set metal_moves {
    u_regs.ack_rdata[1]$_DFFE_PP_/D  read_bit1
}

# the revision byte: bit 0 of ID from the tie cell's HI output
set metal_ties {
    u_regs.u_revision.tie0  HI
}
