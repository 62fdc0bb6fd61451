`verilator_config
// UPSET TARGETS
public_flat_rw -module "tmr_copy" -var "q"
public_flat_rw -module "tmr_copy" -var "state"
public_flat_rw -module "tdp_ram" -var "mem"
public_flat_rw -module "deskew_reader" -var "cs_*"
public_flat_rw -module "deskew_reader" -var "status_bad_4"
public_flat_rw -module "deskew_reader" -var "st_*"

// COPY CLOCKS
public_flat_rd -module "tmr_copy" -var "clk"

// SCRUB POSITION
public_flat_rd -module "scrub_pacer" -var "address"
