rtl/dbf_pkg.sv
rtl/shell/mgmt/dbf_mgmt_pkg.sv
rtl/common/dbf_async_fifo.sv
rtl/common/dbf_crc32.sv
rtl/common/dbf_mult18.sv
rtl/common/dbf_reset_sync.sv
rtl/common/dbf_sample_flop.sv
rtl/common/dbf_sync_bits.sv
rtl/common/dbf_sync_pulse.sv
rtl/core/dbf_antenna.sv
rtl/core/dbf_bank_ctrl.sv
rtl/core/dbf_beam_ctrl.sv
rtl/core/dbf_core.sv
rtl/core/dbf_core_regs.sv
rtl/core/dbf_tdd.sv
rtl/core/dbf_frame_timer.sv
rtl/core/dbf_interp.sv
rtl/core/dbf_nco_mixer.sv
rtl/core/dbf_nco_table.sv
rtl/core/dbf_read_ahead.sv
rtl/core/dbf_weight.sv
rtl/dbf_top.sv
rtl/shell/dbf_capture_ram.sv
rtl/shell/dbf_capture.sv
rtl/shell/dbf_clocks.sv
rtl/shell/dbf_dac_tx.sv
rtl/shell/dbf_deframer.sv
rtl/shell/dbf_lane_align.sv
rtl/shell/dbf_lane_capture.sv
rtl/shell/dbf_lane_deskew.sv
rtl/shell/dbf_link_rx.sv
rtl/shell/dbf_link_train.sv
rtl/shell/dbf_mark_sync.sv
rtl/shell/dbf_sample_phase.sv
rtl/shell/dbf_shell_bus.sv
rtl/shell/dbf_shell.sv
rtl/shell/dbf_supervisor.sv
rtl/shell/mgmt/dbf_control_pins.sv
rtl/shell/mgmt/dbf_mdio.sv
rtl/shell/mgmt/dbf_mgmt.sv
rtl/shell/mgmt/dbf_mgmt_bridge.sv
rtl/shell/mgmt/dbf_mgmt_engine.sv
rtl/shell/mgmt/dbf_mgmt_logic.sv
rtl/shell/mgmt/dbf_mgmt_ram.sv
rtl/shell/mgmt/dbf_mgmt_regs.sv
rtl/shell/mgmt/dbf_mgmt_rx.sv
rtl/shell/mgmt/dbf_mgmt_rx_fifo.sv
rtl/shell/mgmt/dbf_mgmt_tx.sv
rtl/shell/mgmt/dbf_rgmii_io.sv
rtl/shell/mgmt/dbf_spi.sv
