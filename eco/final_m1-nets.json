{
  "variables": {
    "decode": "u_regs.state[0] & !u_regs.state[1] & !u_regs.state[2]",
    "csr": "!u_regs.access_addr[15] & !u_regs.access_addr[14] & !u_regs.access_addr[13] & !u_regs.access_addr[12] & !u_regs.access_addr[11] & !u_regs.access_addr[10] & !u_regs.access_addr[9] & !u_regs.access_addr[8] & !u_regs.access_addr[7] & !u_regs.access_addr[6]",
    "status": "u_regs.access_addr[2] & !u_regs.access_addr[3] & !u_regs.access_addr[4] & !u_regs.access_addr[5]",
    "write": "u_regs.access_write",
    "request": "u_regs.u_req_sync.sync_out",
    "abandoned": "u_regs.abandoned",
    "drops": "u_regs.drop_step[0] | u_regs.drop_step[1] | u_regs.drop_step[2] | u_regs.drop_step[3]"
  },
  "bias": {
    "u_regs.state[2:0]": [1, 0.5],
    "u_regs.access_addr[15:6]": [0, 0.6],
    "u_regs.access_addr[5:2]": [1, 0.5],
    "u_regs.drop_step[3:0]": [0, 0.5]
  },
  "targets": {
    "status_read": "decode & csr & status & !write & request & !abandoned",
    "status_select": "decode & csr & status & !write",
    "answer": "request & !abandoned",
    "decode_csr_read": "decode & csr & !write",
    "decode_csr": "decode & csr",
    "csr_status": "csr & status",
    "csr_status_read": "csr & status & !write",
    "status_index": "status",
    "csr_only": "csr",
    "decode_only": "decode",
    "decode_answer": "decode & request & !abandoned",
    "decode_read_answer": "decode & !write & request & !abandoned",
    "drops": "drops"
  }
}
