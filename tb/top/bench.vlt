`verilator_config
public_flat_rd -module "receiver_top" -var "mem_rst_n"
public_flat_rd -module "receiver_top" -var "dec_rst_n"
public_flat_rd -module "receiver_top" -var "pix_rst_n"
public_flat_rd -module "receiver_top" -var "tx_rst_n"
public_flat_rd -module "receiver_top" -var "rx_a_rst_n"
public_flat_rd -module "receiver_top" -var "rx_b_rst_n"
public_flat_rd -module "receiver_top" -var "spi_miso_enable"
public_flat_rd -module "receiver_top" -var "dec_clk"
public_flat_rd -module "receiver_top" -var "work_rst_n"
public_flat_rd -module "receiver_top" -var "ev_valid"
public_flat_rd -module "receiver_top" -var "ev_ready"
public_flat_rd -module "receiver_top" -var "ev_tile_close"
public_flat_rd -module "receiver_top" -var "ev_frame"
public_flat_rd -module "receiver_top" -var "ev_entry"
public_flat_rd -module "receiver_top" -var "done_cycles"
public_flat_rd -module "receiver_top" -var "done_ready"
public_flat_rd -module "receiver_top" -var "job_valid"
forceable -module "receiver_top" -var "job_ready"
forceable -module "receiver_top" -var "done_valid"
public_flat_rd -module "receiver_top" -var "mem_clk"
public_flat_rd -module "receiver_top" -var "merge_valid"
public_flat_rd -module "receiver_top" -var "merge_ready"
public_flat_rd -module "receiver_top" -var "b_req_valid"
public_flat_rd -module "receiver_top" -var "b_req_ready"
public_flat_rd -module "path_merge" -var "command_valid"
public_flat_rd -module "path_merge" -var "command_keep"
public_flat_rd -module "path_merge" -var "head_valid"
public_flat_rd -module "path_merge" -var "outcome"
public_flat_rd -module "path_merge" -var "writer_busy"
public_flat_rd -module "path_merge" -var "writer_idle"
public_flat_rd -module "path_merge" -var "reader"
public_flat_rd -module "path_merge" -var "released"
public_flat_rd -module "path_merge" -var "token_valid"
public_flat_rd -module "path_merge" -var "token_ready"
public_flat_rd -module "transport_check" -var "count_overflow"
forceable -module "t1_decoder" -var "job_valid"
public_flat_rd -module "t1_decoder" -var "state_q"
public_flat_rd -module "t1_decoder" -var "ptype_q"
public_flat_rd -module "t1_decoder" -var "raw_q"
public_flat_rd -module "t1_decoder" -var "setup_count_q"
public_flat_rd -module "t1_decoder" -var "stall"
public_flat_rd -module "t1_decoder" -var "cycle_scan"
public_flat_rd -module "t1_decoder" -var "cycle_p"
public_flat_rd -module "t1_decoder" -var "cycle_d"
public_flat_rd -module "t1_decoder" -var "cycle_raw"
public_flat_rd -module "t1_decoder" -var "a_issue"
public_flat_rd -module "t1_decoder" -var "a_req_write"
public_flat_rd -module "t1_decoder" -var "a_req_valid"
public_flat_rd -module "t1_decoder" -var "a_rsp_valid"
public_flat_rd -module "t1_decoder" -var "outstanding_a_q"
public_flat_rd -module "t1_decoder" -var "b_rsp_valid"
public_flat_rd -module "t1_fetch" -var "issue"
public_flat_rd -module "t1_fetch" -var "head_valid_q"
public_flat_rd -module "receiver_top" -var "a_req_valid"
public_flat_rd -module "receiver_top" -var "a_req_ready"
public_flat_rd -module "sram_ctrl_core" -var "issue_valid"
public_flat_rd -module "sram_ctrl_core" -var "issue_write"
public_flat_rd -module "sram_ctrl_core" -var "issue_port"
public_flat_rd -module "sram_ctrl_core" -var "parked"
public_flat_rd -module "mem_bridge" -var "in_flight"
public_flat_rd -module "mem_bridge" -var "held"
public_flat_rd -module "mem_bridge" -var "granted"
