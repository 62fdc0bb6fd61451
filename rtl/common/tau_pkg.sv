// Shared sizes, formats and configuration layout of the tau finder.
package tau_pkg;

  // GEOMETRY
  localparam int N_LANES      = 32;
  localparam int N_CELLS      = 48;          // cells per lane frame
  localparam int N_OUT        = 8;
  localparam int N_SEEDS      = 16;
  localparam int N_REGIONS    = 8;
  localparam int N_LAYERS     = 5;
  localparam int N_BANKS      = 32;
  localparam int EVENT_PROC   = 90;          // clk_proc cycles per event
  localparam int EVENT_LANE   = 150;         // clk_lane cycles per event
  localparam int EVENT_BITS   = 600;

  localparam int LAYER_EM2 = 0, LAYER_EM1 = 1, LAYER_HAD = 2, LAYER_PS = 3, LAYER_EM3 = 4;

  // FRAME
  localparam logic [7:0]  SYNC      = 8'hB4;
  localparam logic [11:0] CRC_POLY  = 12'h80F;
  localparam logic [11:0] CRC_INIT  = 12'hFFF;
  localparam logic [11:0] NO_DATA   = 12'h05A;
  localparam int          STATUS_IDX = 48;   // status word index in a deskew slot

  // LATENCY
  localparam int LATENCY_BITS = 1380;        // last input bit to first output bit
  localparam int D_REL        = 25;          // release after reference frame start

  // PILEUP
  localparam int HIST_W = 15;

  function automatic int layer_of(input int c);
    if (c < 16) return LAYER_EM2;
    if (c < 32) return LAYER_EM1;
    if (c < 40) return LAYER_HAD;
    if (c < 44) return LAYER_PS;
    return LAYER_EM3;
  endfunction

  function automatic int first_of(input int layer);
    case (layer)
      LAYER_EM2: return 0;
      LAYER_EM1: return 16;
      LAYER_HAD: return 32;
      LAYER_PS:  return 40;
      default:   return 44;
    endcase
  endfunction

  function automatic int coarse_shift(input int layer);  // log2 of the coarsening
    case (layer)
      LAYER_HAD: return 1;
      LAYER_PS, LAYER_EM3: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int bank_offset(input int layer);
    return (layer == LAYER_EM3) ? 16 : 0;
  endfunction

  // CONFIGURATION
  // Copied from the control domain into each consumer domain through
  // cfg_sync, and held there in triplicated registers.
  typedef struct packed {
    logic [N_LANES-1:0]             lane_enable;
    logic [11:0]                    seed_threshold;
    logic [3:0]                     core_d2;
    logic [3:0]                     iso_d2;
    logic [N_LAYERS-1:0][7:0]       weight;
    logic [9:0]                     ceiling_em;
    logic [9:0]                     ceiling_had;
    logic [N_REGIONS-1:0][1:0][15:0] pileup_factor;  // [region][group], group 0 = EM
    logic [N_REGIONS-1:0][11:0]     calib;
    logic [N_REGIONS-1:0][11:0]     et_min;
    logic [N_REGIONS-1:0][7:0]      iso_max;
    logic [N_REGIONS-1:0][7:0]      emf_min;
    logic [N_REGIONS-1:0][7:0]      emf_max;
  } cfg_proc_t;

  localparam int CFG_PROC_BITS = $bits(cfg_proc_t);

  // SEEDS AND RESULTS
  typedef struct packed {
    logic        valid;
    logic [3:0]  eta;
    logic [4:0]  phi;
    logic [11:0] energy;
  } seed_t;

  typedef struct packed {
    logic        valid;      // seed existed
    logic        pass;
    logic [3:0]  eta;
    logic [4:0]  phi;
    logic        sat;
    logic [11:0] et;
    logic [7:0]  iso;
    logic [7:0]  emf;
  } cand_t;

  // HOST BUS STATUS
  localparam logic [1:0] BUS_OK = 2'd0, BUS_UNAVAILABLE = 2'd1, BUS_BAD_ADDR = 2'd2, BUS_ECC = 2'd3;

endpackage
