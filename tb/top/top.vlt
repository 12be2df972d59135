`verilator_config

// Signals that the top-level testbench reads or forces
public_flat_rd -module "flow_monitor_top" -var "clk_sample"
public_flat_rd -module "flow_monitor_top" -var "clk_sdram"
public_flat_rd -module "flow_monitor_top" -var "clk_usb"
public_flat_rd -module "flow_monitor_top" -var "clk_audio"
public_flat_rd -module "flow_monitor_top" -var "rst_*"
public_flat_rd -module "flow_monitor_top" -var "pll_locked"
public_flat_rw -module "EHXPLLL" -var "hold_unlock"
public_flat_rd -module "EHXPLLL" -var "LOCK"
public_flat_rd -module "flow_monitor_top" -var "flash_clock"
public_flat_rd -module "flow_monitor_top" -var "clk_sdram_shifted"
public_flat_rd -module "register_crossing" -var "rst_cross_usb"
public_flat_rd -module "register_crossing" -var "rst_cross_sample"

// Data path observation
public_flat_rd -module "flow_monitor_top" -var "fire"
public_flat_rd -module "flow_monitor_top" -var "pulse_number"
public_flat_rd -module "flow_monitor_top" -var "left_words"
public_flat_rd -module "flow_monitor_top" -var "right_words"
public_flat_rd -module "flow_monitor_top" -var "left_started"
public_flat_rd -module "flow_monitor_top" -var "right_started"
public_flat_rd -module "flow_monitor_top" -var "left_phase"
public_flat_rd -module "flow_monitor_top" -var "right_phase"
public_flat_rd -module "flow_monitor_top" -var "unit_stb"
public_flat_rd -module "flow_monitor_top" -var "reg_we"
public_flat_rd -module "flow_monitor_top" -var "reg_addr"
public_flat_rd -module "flow_monitor_top" -var "reg_wdata"
public_flat_rd -module "flow_monitor_top" -var "gate_valid"
public_flat_rd -module "flow_monitor_top" -var "gate_slot"
public_flat_rd -module "flow_monitor_top" -var "gate_i"
public_flat_rd -module "flow_monitor_top" -var "gate_q"
public_flat_rd -module "flow_monitor_top" -var "gate_status"
public_flat_rd -module "flow_monitor_top" -var "gate_pulse"
public_flat_rd -module "flow_monitor_top" -var "notch_valid"
public_flat_rd -module "flow_monitor_top" -var "notch_slot"
public_flat_rd -module "flow_monitor_top" -var "notch_i"
public_flat_rd -module "flow_monitor_top" -var "notch_q"
public_flat_rd -module "flow_monitor_top" -var "notch_status"
public_flat_rd -module "flow_monitor_top" -var "settling_count"
public_flat_rd -module "flow_monitor_top" -var "notch_pulse"

// Tracker reports and wall locator results, for the register map test
public_flat_rd -module "flow_monitor_top" -var "track_valid"
public_flat_rd -module "flow_monitor_top" -var "track_probe"
public_flat_rd -module "flow_monitor_top" -var "track_proximal"
public_flat_rd -module "flow_monitor_top" -var "track_distal"
public_flat_rd -module "flow_monitor_top" -var "wall_valid"
public_flat_rd -module "flow_monitor_top" -var "wall_probe"
public_flat_rd -module "flow_monitor_top" -var "wall_proximal"
public_flat_rd -module "flow_monitor_top" -var "wall_distal"

public_flat_rd -module "flow_monitor_top" -var "win_valid"
public_flat_rd -module "flow_monitor_top" -var "win_slot"
public_flat_rd -module "flow_monitor_top" -var "win_interval"
public_flat_rd -module "flow_monitor_top" -var "win_index"
public_flat_rd -module "flow_monitor_top" -var "win_i"
public_flat_rd -module "flow_monitor_top" -var "win_q"
public_flat_rd -module "flow_monitor_top" -var "fft_valid"
public_flat_rd -module "flow_monitor_top" -var "fft_slot"
public_flat_rd -module "flow_monitor_top" -var "fft_interval"
public_flat_rd -module "flow_monitor_top" -var "fft_bin"
public_flat_rd -module "flow_monitor_top" -var "fft_re"
public_flat_rd -module "flow_monitor_top" -var "fft_im"

// Spectra bank hazard check
public_flat_rd -module "spectra_bank" -var "write_enable"
public_flat_rd -module "spectra_bank" -var "write_address"
public_flat_rd -module "spectra_bank" -var "read_address"
public_flat_rd -module "spectra_store" -var "accept_0"
public_flat_rd -module "spectra_store" -var "host_waiting"
public_flat_rd -module "spectra_store" -var "busy"

// Accesses around the end of a domain reset
public_flat_rd -module "register_crossing" -var "usb_request"
public_flat_rd -module "register_crossing" -var "usb_ready"
public_flat_rd -module "register_crossing" -var "pending"
public_flat_rd -module "register_crossing" -var "bus_stb"
public_flat_rd -module "tile_writer" -var "handover_pending"
public_flat_rd -module "tile_writer" -var "cross_rst"
public_flat_rd -module "capture_ring" -var "full_event"
public_flat_rd -module "capture_ring" -var "cross_rst"

// Guards of the ports behind the software resets
public_flat_rd -module "adc_receiver_core" -var "rst_cross_sample"
public_flat_rd -module "audio_output" -var "rst_cross_sample"
public_flat_rd -module "flow_monitor_top" -var "*_bus_stb"
public_flat_rd -module "flow_monitor_top" -var "*_bus_addr"
public_flat_rd -module "flow_monitor_top" -var "audio_missed"

// Audio request stamps
public_flat_rd -module "flow_monitor_top" -var "stamp_valid"
public_flat_rd -module "flow_monitor_top" -var "stamp"
public_flat_rd -module "flow_monitor_top" -var "stamp_pulse"

// Capture download and field update
public_flat_rd -module "flow_monitor_top" -var "capture_trigger"
public_flat_rd -module "flow_monitor_top" -var "trigger_ignored"
public_flat_rd -module "flow_monitor_top" -var "capture_dropped"
public_flat_rd -module "flow_monitor_top" -var "capture_frozen"
public_flat_rd -module "capture_ring" -var "job_done"
public_flat_rd -module "capture_ring" -var "job_seq"
public_flat_rd -module "capture_ring" -var "take_trigger"
public_flat_rd -module "capture_ring" -var "take_request"
public_flat_rd -module "capture_ring" -var "request_release"
public_flat_rd -module "capture_ring" -var "download_state"
public_flat_rd -module "flow_monitor_top" -var "est_valid"
public_flat_rd -module "flow_monitor_top" -var "est_slot"
public_flat_rd -module "flow_monitor_top" -var "est_interval"
public_flat_rd -module "flow_monitor_top" -var "est_power"
public_flat_rd -module "flow_monitor_top" -var "est_freq"
public_flat_rd -module "flow_monitor_top" -var "est_flags"

// Lane check clear and result cycles
public_flat_rd -module "flow_monitor_top" -var "check_clear"
public_flat_rd -module "flow_monitor_top" -var "left_check_done"
public_flat_rd -module "flow_monitor_top" -var "right_check_done"

// Restart pin, whose tristate the top-level port does not show
public_flat_rd -module "io_open_drain" -var "tristate"
