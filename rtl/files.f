rtl/arbiter/arbiter_pkg.sv
rtl/control/control_pkg.sv
rtl/flattener/flattener_pkg.sv
rtl/arbiter/arbiter_line.sv
rtl/arbiter/arbiter_registers.sv
rtl/arbiter/line_arbiter.sv
rtl/common/block_ram.sv
rtl/common/async_fifo.sv
rtl/common/async_frame_fifo.sv
rtl/common/config_crossing.sv
rtl/common/count_crossing.sv
rtl/common/counter_bank.sv
rtl/common/pulse_crossing.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/control/control_block.sv
rtl/control/global_registers.sv
rtl/control/mdio_master.sv
rtl/control/mgmt_engine.sv
rtl/control/register_bus.sv
rtl/decoder/descriptor_ram.sv
rtl/decoder/template_decoder.sv
rtl/egress/egress_buffer.sv
rtl/egress/egress_datapath.sv
rtl/egress/egress_framer.sv
rtl/egress/egress_link.sv
rtl/egress/egress_registers.sv
rtl/filter/feed_line.sv
rtl/filter/udp_filter.sv
rtl/flattener/flattener.sv
rtl/flattener/flattener_extractor.sv
rtl/flattener/flattener_fifo.sv
rtl/flattener/flattener_walker.sv
rtl/flattener/flattener_window_ram.sv
rtl/flattener/flattener_writer.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_tx.sv
rtl/mac/mgmt_port.sv
rtl/mac/rgmii_rx.sv
rtl/mac/rgmii_tx.sv
rtl/packer/event_packer.sv
rtl/packer/subscription_filter.sv
rtl/packer/subscription_store.sv
rtl/top/clock_monitor.sv
rtl/top/clocks.sv
rtl/top/reset_control.sv
rtl/top/vihren_fh_top.sv
