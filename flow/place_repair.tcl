# the repair after detailed placement runs without the flow's barred cells unless they are set here
set_dont_use $::env(DONT_USE_CELLS)

# scan_out buffers
# Port buffering passes the scan outputs by, because functional mode holds them at 0 through their scan_en gates,
# and global placement takes out buffers placed before it. Each port gets its buffer here, held against removal.
foreach port [get_ports scan_out*] {
  set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_out_buffer -net_name scan_out_port]
  set_dont_touch $buffer
}
