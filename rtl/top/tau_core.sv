// Logic of the tau finder between the I/O cells and clock primitives.
module tau_core
  import tau_pkg::*;
(
  // CLOCKS AND LOCKS
  input  logic                  clk_lane_l,      // 150 MHz, lanes 0-15, outputs 0-3
  input  logic                  clk_lane_r,      // 150 MHz, lanes 16-31, outputs 4-7
  input  logic                  clk_proc,        // 90 MHz
  input  logic                  clk_ctrl,        // 40 MHz after the DCCA gate
  input  logic                  clk_eth,         // 125 MHz transmit and protocol
  input  logic                  clk_eth_rx,      // 125 MHz from the PHY
  input  logic                  clk_mon,         // OSCG
  input  logic                  lock_lane_l,
  input  logic                  lock_lane_r,
  input  logic                  lock_proc,
  input  logic                  lock_eth,
  output logic                  clk_ctrl_en,     // DCCA CE
  output logic                  rst_eclk_l,      // ECLKSYNCB stop and CLKDIVF reset
  output logic                  rst_eclk_r,

  // LANE INPUTS
  input  logic [N_LANES-1:0][3:0] rx_word,       // IDDRX2F {Q0, Q1, Q2, Q3}
  output logic [N_LANES-1:0]    dly_loadn,
  output logic [N_LANES-1:0]    dly_move,
  output logic [N_LANES-1:0]    dly_direction,
  input  logic [N_LANES-1:0]    dly_cflag,

  // LANE OUTPUTS
  output logic [N_OUT-1:0][3:0] tx_word,         // ODDRX2F {D0, D1, D2, D3}

  // RGMII, fabric side of the DDR cells
  input  logic [7:0]            rgmii_rxd,       // {falling, rising} nibbles
  input  logic [1:0]            rgmii_rx_ctl,    // {falling, rising}
  output logic [7:0]            rgmii_txd,
  output logic [1:0]            rgmii_tx_ctl,
  output logic                  mdc,
  output logic                  mdio_o,
  output logic                  mdio_oe,
  input  logic                  mdio_i,
  output logic                  phy_rst_n,

  // SPI FLASH
  output logic                  spi_clk,         // to USRMCLK
  output logic                  spi_cs_n,
  output logic                  spi_mosi,
  input  logic                  spi_miso
);
endmodule
