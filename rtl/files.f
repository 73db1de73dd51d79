rtl/abacus_pkg.sv
rtl/clock_gate.sv
rtl/sync2.sv
rtl/reset_sync.sv
rtl/route_compute.sv
rtl/queue_ram.sv
rtl/head_buffer.sv
rtl/vc_queue.sv
rtl/link_input.sv
rtl/lfsr.sv
rtl/inject_ram.sv
rtl/inject_fifo.sv
rtl/inject_lookup.sv
rtl/injection.sv
rtl/reg_port.sv
rtl/reg_core.sv
rtl/reg_block.sv
rtl/switch_alloc.sv
rtl/crossbar.sv
rtl/ejection.sv
rtl/abacus_rtr.sv
