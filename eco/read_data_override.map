# port                kind    register, % standing for the port bit
reset_n               q       u_reset_csr.reset_n_out$_DFF_P_
axi_reset_n           q       u_reset_csr_axi.reset_n_out$_DFF_P_
state[2:0]            q       u_csr.state[%]$_SDFFE_PP0P_
countdown[3:0]        q       u_csr.countdown[%]$_SDFFE_PP0P_
response_code[1:0]    q       u_csr.access_response_code[%]$_SDFFE_PP0P_
write                 q       u_axi.access_write$_DFFE_PP_
address[11:0]         q       u_axi.access_address[%]$_DFFE_PP_
output_enable[7:0]    new     u_csr.output_enable[%]$_SDFFE_PP1P_
read_data_base[15:0]  d       u_csr.access_read_data[%]$_SDFFE_PP0P_
read_data_next[15:0]  target  u_csr.access_read_data[%]$_SDFFE_PP0P_
