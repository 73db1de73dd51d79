rtl/abacus_pkg.sv
rtl/clock_gate.sv
rtl/ram/fakeram7_64x256.sv
rtl/queue_ram.sv
rtl/route_compute.sv
rtl/head_buffer.sv
rtl/vc_queue.sv
rtl/link_input.sv
tb/unit/link_input_tb.sv
