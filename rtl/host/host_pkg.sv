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

endpackage
