`verilator_config
public_flat_rd -module "receiver_top" -var "mem_rst_n"
public_flat_rd -module "receiver_top" -var "dec_rst_n"
public_flat_rd -module "receiver_top" -var "pix_rst_n"
public_flat_rd -module "receiver_top" -var "tx_rst_n"
public_flat_rd -module "receiver_top" -var "rx_a_rst_n"
public_flat_rd -module "receiver_top" -var "rx_b_rst_n"
public_flat_rd -module "receiver_top" -var "spi_miso_enable"
forceable -module "receiver_top" -var "job_valid"
forceable -module "receiver_top" -var "job_ready"
forceable -module "receiver_top" -var "done_valid"
