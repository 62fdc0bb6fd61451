// Register map constants and configuration defaults of the host and control domain.
package host_pkg;
  import tau_pkg::*;

  localparam logic [31:0] IDENT   = 32'h4C31_5441;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  // LANE COUNTERS, one toggle each per lane
  localparam int LANE_EVENTS   = 5;          // crc, lock loss, reload, tag reload, search
  localparam int GLOBAL_EVENTS = 8;          // toggles from the processing and lane domains
  localparam int TAP_W         = 7;

  // SCRUB
  localparam int GAIN_WORDS    = N_LANES * N_CELLS;     // 1,536
  localparam int HISTORY_WORDS = N_REGIONS * 32;        // 256
  localparam int SCRUB_WORDS   = GAIN_WORDS + HISTORY_WORDS;

  function automatic cfg_proc_t cfg_default();
    cfg_proc_t cfg;
    cfg = '0;
    cfg.lane_enable    = '1;
    cfg.seed_threshold = 12'd15;
    cfg.core_d2        = 4'd2;
    cfg.iso_d2         = 4'd8;
    cfg.ceiling_em     = 10'd64;
    cfg.ceiling_had    = 10'd64;
    for (int layer = 0; layer < N_LAYERS; layer++) cfg.weight[layer] = 8'd128;
    for (int region = 0; region < N_REGIONS; region++) begin
      cfg.calib[region]   = 12'd1024;
      cfg.iso_max[region] = 8'd255;
      cfg.emf_max[region] = 8'd255;
    end
    return cfg;
  endfunction

  localparam cfg_proc_t CFG_DEFAULT = cfg_default();

  // Reset value of configuration word k, as stored in the RAM and the shadow.
  function automatic logic [31:0] cfg_field_reset(input int k);
    cfg_proc_t d;
    d = CFG_DEFAULT;
    if (k == 0) return d.lane_enable;
    if (k == 1) return {20'd0, d.seed_threshold};
    if (k == 2) return {28'd0, d.core_d2};
    if (k == 3) return {28'd0, d.iso_d2};
    if (k < 9) return {24'd0, d.weight[k-4]};
    if (k == 9) return {22'd0, d.ceiling_em};
    if (k == 10) return {22'd0, d.ceiling_had};
    if (k >= 16 && k < 32) return {16'd0, d.pileup_factor[(k-16)/2][(k-16)%2]};
    if (k >= 32 && k < 40) return {20'd0, d.calib[k-32]};
    if (k >= 40 && k < 48) return {20'd0, d.et_min[k-40]};
    if (k >= 48 && k < 56) return {24'd0, d.iso_max[k-48]};
    if (k >= 56 && k < 64) return {24'd0, d.emf_min[k-56]};
    if (k >= 64) return {24'd0, d.emf_max[k-64]};
    return '0;
  endfunction

endpackage
