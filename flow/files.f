rtl/pkg/pcs_pkg.sv
rtl/top/ethernet_pkg.sv
rtl/sram/secded_pkg.sv
rtl/common/async_fifo.sv
rtl/common/dual_clock_fifo.sv
rtl/common/fifo_reset_handshake.sv
rtl/common/skid_buffer.sv
rtl/common/gray_decoder.sv
rtl/common/gray_encoder.sv
rtl/common/pulse_synchronizer.sv
rtl/common/reset_synchronizer.sv
rtl/common/synchronizer.sv
rtl/rs/rs_buffer_ram.sv
rtl/rs/rs_chien.sv
rtl/rs/rs_decoder.sv
rtl/rs/rs_forney.sv
rtl/rs/rs_inverse_rom.sv
rtl/rs/rs_key_solver.sv
rtl/rs/rs_syndrome.sv
rtl/rx/clock_reset.sv
rtl/rx/rx_clock_monitor.sv
rtl/rx/rx_delay_control.sv
rtl/rx/rx_frontend.sv
rtl/rx/rx_frontend_fabric.sv
rtl/rx/rx_resync.sv
rtl/rx/timebase.sv
rtl/slice/align_search.sv
rtl/slice/align_shifter.sv
rtl/slice/block_decoder.sv
rtl/slice/crc32_check.sv
rtl/slice/demap_beat.sv
rtl/slice/descrambler_mask.sv
rtl/slice/frame_assembler.sv
rtl/slice/frame_packer.sv
rtl/slice/gearbox_reader.sv
rtl/slice/lock_control.sv
rtl/slice/lock_stamp.sv
rtl/slice/oam_reassembly.sv
rtl/slice/slice_align.sv
rtl/slice/slice_counters.sv
rtl/slice/slice_result.sv
rtl/slice/slice_top.sv
rtl/top/rgmii_io.sv
rtl/top/sram_io.sv
rtl/capture/capture_fifo.sv
rtl/capture/capture_frame_fifo.sv
rtl/capture/capture_unit.sv
rtl/host/host_network.sv
rtl/host/host_network_fabric.sv
rtl/host/host_protocol.sv
rtl/host/host_registers.sv
rtl/host/ip_receive.sv
rtl/host/ip_transmit.sv
rtl/host/mac_frame_fifo.sv
rtl/host/mac_receive.sv
rtl/host/mac_transmit.sv
rtl/host/mdio_master.sv
rtl/host/register_bridge.sv
rtl/host/response_store.sv
rtl/host/rgmii_delay_search.sv
rtl/log/event_log.sv
rtl/log/log_direction.sv
rtl/log/log_gray_decoder.sv
rtl/log/log_ring.sv
rtl/regs/core_registers.sv
rtl/regs/global_counters.sv
rtl/regs/osc_registers.sv
rtl/regs/spi_master.sv
rtl/regs/tap_stepper.sv
rtl/sram/sram_controller.sv
rtl/sram/sram_controller_fabric.sv
rtl/sram/sram_page_table.sv
rtl/top/monitor_top.sv
