// SPI NOR flash master on the configuration pins, with a SECDED page buffer.
module spi_flash #(
  parameter logic [7:0] PROTECT_FIRST = 8'h40,   // 64 KiB blocks of the golden image
  parameter logic [7:0] PROTECT_LAST  = 8'h7F,
  parameter logic [7:0] PROTECT_TOP   = 8'hFF    // block of the jump table
) (
  input  logic        clk,                 // clk_ctrl
  input  logic        rst,

  // HOST WORDS
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,             // word offset in the flash window
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [1:0]  status,

  // FLASH PINS
  output logic        spi_clk,             // to USRMCLKI
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso,

  output logic        mismatch
);
  import tau_pkg::*;

  // COMMANDS
  localparam logic [3:0] OP_READ_ID       = 4'd1;
  localparam logic [3:0] OP_READ_STATUS   = 4'd2;
  localparam logic [3:0] OP_WRITE_ENABLE  = 4'd3;
  localparam logic [3:0] OP_WRITE_DISABLE = 4'd4;
  localparam logic [3:0] OP_ERASE_SECTOR  = 4'd5;
  localparam logic [3:0] OP_ERASE_BLOCK   = 4'd6;
  localparam logic [3:0] OP_PROGRAM       = 4'd7;
  localparam logic [3:0] OP_READ          = 4'd8;

  function automatic logic [7:0] opcode(input logic [3:0] op);
    case (op)
      OP_READ_ID:       return 8'h9F;
      OP_READ_STATUS:   return 8'h05;
      OP_WRITE_ENABLE:  return 8'h06;
      OP_WRITE_DISABLE: return 8'h04;
      OP_ERASE_SECTOR:  return 8'h20;
      OP_ERASE_BLOCK:   return 8'hD8;
      OP_PROGRAM:       return 8'h02;
      default:          return 8'h03;
    endcase
  endfunction

  function automatic logic has_address(input logic [3:0] op);
    return op >= OP_ERASE_SECTOR;
  endfunction

  // Bytes after the opcode and address
  function automatic logic [8:0] data_bytes(input logic [3:0] op, input logic [7:0] length);
    case (op)
      OP_READ_ID:                return 9'd3;
      OP_READ_STATUS:            return 9'd1;
      OP_PROGRAM, OP_READ:       return {1'b0, length} + 9'd1;
      default:                   return 9'd0;
    endcase
  endfunction

  // REGISTER OFFSETS
  localparam logic [6:0] REG_COMMAND = 7'h00;
  localparam logic [6:0] REG_ADDRESS = 7'h01;
  localparam logic [6:0] REG_LENGTH  = 7'h02;
  localparam logic [6:0] REG_STATUS  = 7'h03;
  localparam logic [6:0] REG_RESULT  = 7'h04;
  localparam logic [6:0] REG_PROTECT = 7'h05;

  // CONTROL STATE
  typedef enum logic [2:0] {IDLE, SCAN, SHIFT, FINISH, GAP} phase_t;
  typedef enum logic [1:0] {HOST_IDLE, HOST_READ, HOST_WRITE} host_t;

  typedef struct packed {
    phase_t      phase;
    logic [3:0]  op;
    logic [23:0] flash_address;
    logic [7:0]  length;                   // bytes minus one
    logic        protect;
    logic [8:0]  index;                    // byte of the transfer, or of the buffer scan
    logic [2:0]  bit_index;
    logic [1:0]  tick;                     // four clk_ctrl cycles per flash clock
    logic [7:0]  shift;
    logic [23:0] result;
    logic        refused;
    logic        buffer_error;
    logic        cs_n;
    logic        sck;
    host_t       host;
    logic [2:0]  host_step;
  } state_t;

  // Written as a function, because Icarus takes no named assignment pattern here
  function automatic state_t state_reset();
    state_t s;
    s = '0;
    s.phase = IDLE;
    s.host = HOST_IDLE;
    s.protect = 1'b1;
    s.cs_n = 1'b1;
    return s;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  state_t state, next;

  // PAGE BUFFER
  // One byte and its SECDED check bits per word, port A for the host and port B for the transfer.
  logic        we_a, we_b;
  logic [7:0]  addr_a, addr_b;
  logic [17:0] wdata_a, wdata_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] rdata_a, rdata_b;           // bits 17:14 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  byte_a, byte_b, byte_written_a, byte_written_b;
  logic        uncorrectable_a, uncorrectable_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected_a, corrected_b;   // a single error is corrected and not counted
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] code_a, code_b;

  // Both addresses follow their own state in every clock. The reads of both ports are waived
  // from the RAM's collision check, because the host reaches the buffer only while no transfer
  // runs and a transfer starts only from an idle host, so a read in a write clock is never used.
  tdp_ram #(.AW(10), .DW(18), .CHECK_READ_A(1'b0), .CHECK_READ_B(1'b0)) buffer (
    .clk_a(clk), .we_a, .addr_a({2'b00, addr_a}), .wdata_a, .rdata_a,
    .clk_b(clk), .we_b, .addr_b({2'b00, addr_b}), .wdata_b, .rdata_b
  );

  secded_enc #(.DW(8)) encode_a (.data(byte_written_a), .code(code_a));
  secded_enc #(.DW(8)) encode_b (.data(byte_written_b), .code(code_b));
  secded_dec #(.DW(8)) decode_a (.code(rdata_a[13:0]), .data(byte_a), .corrected(corrected_a), .uncorrectable(uncorrectable_a));
  secded_dec #(.DW(8)) decode_b (.code(rdata_b[13:0]), .data(byte_b), .corrected(corrected_b), .uncorrectable(uncorrectable_b));

  assign wdata_a = {4'd0, code_a};
  assign wdata_b = {4'd0, code_b};

  // TRANSFER SHAPE
  logic [8:0] header, total;
  logic [7:0] data_index;
  logic       last_byte, protected_block, crosses_page, known_op;
  logic [7:0] received;

  assign header     = has_address(state.op) ? 9'd4 : 9'd1;
  assign total      = header + data_bytes(state.op, state.length);
  assign data_index = 8'(state.index - header);
  assign last_byte  = state.index == total - 9'd1;
  assign received   = {state.shift[6:0], spi_miso};

  function automatic logic [7:0] header_byte(input logic [3:0] op, input logic [23:0] flash_address, input logic [1:0] n);
    case (n)
      2'd0:    return opcode(op);
      2'd1:    return flash_address[23:16];
      2'd2:    return flash_address[15:8];
      default: return flash_address[7:0];
    endcase
  endfunction

  // Port B reads ahead by one byte while programming and writes the received byte while reading
  always_comb begin
    addr_b = 8'(state.index + 9'd1 - header);
    if (state.phase == SCAN) addr_b = state.index[7:0];
    if (state.op == OP_READ) addr_b = data_index;
  end

  assign byte_written_b = received;
  assign we_b = state.phase == SHIFT && state.op == OP_READ && state.tick == 2'd3 && state.bit_index == 3'd7
             && state.index >= header;

  // HOST DECODE
  logic       is_buffer, busy;
  logic [7:0] host_byte;

  assign is_buffer = address[6];
  assign busy      = state.phase != IDLE;
  assign host_byte = {address[5:0], state.host_step[1:0]};

  assign addr_a         = host_byte;
  assign we_a           = state.host == HOST_WRITE;
  assign byte_written_a = wdata[8 * state.host_step[1:0] +: 8];

  // Blocks are compared on address bits 23:16, so a protected block is refused whatever the
  // size of the erase.
  logic [7:0] block;

  assign block           = state.flash_address[23:16];
  assign protected_block = state.protect && ((block >= PROTECT_FIRST && block <= PROTECT_LAST) || block == PROTECT_TOP);
  assign crosses_page    = {1'b0, state.flash_address[7:0]} + {1'b0, state.length} > 9'd255;
  assign known_op        = wdata[3:0] >= OP_READ_ID && wdata[3:0] <= OP_READ;

  // CONTROL
  logic        reply;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;
  logic [31:0] read_value;
  logic        read_present;
  logic        assembly_error;
  logic [23:0] assembly;
  logic [1:0]  assembly_byte;

  always_comb begin
    read_present = 1'b1;
    read_value = '0;
    case (address)
      REG_COMMAND: read_value = {28'd0, state.op};
      REG_ADDRESS: read_value = {8'd0, state.flash_address};
      REG_LENGTH:  read_value = {24'd0, state.length};
      REG_STATUS:  read_value = {29'd0, state.buffer_error, state.refused, busy};
      REG_RESULT:  read_value = {8'd0, state.result};
      REG_PROTECT: read_value = {31'd0, state.protect};
      default:     read_present = 1'b0;
    endcase
  end

  always_comb begin
    next = state;
    reply = 1'b0;
    reply_data = '0;
    reply_status = BUS_OK;

    // HOST ACCESS
    case (state.host)
      HOST_IDLE:
        if (request) begin
          if (is_buffer) begin
            if (busy) begin
              reply = 1'b1;
              reply_status = BUS_UNAVAILABLE;
            end else begin
              if (write) next.host = HOST_WRITE;
              else       next.host = HOST_READ;
              next.host_step = '0;
            end
          end else if (!read_present || (write && (address == REG_STATUS || address == REG_RESULT))) begin
            reply = 1'b1;
            reply_status = BUS_BAD_ADDR;
          end else if (!write) begin
            reply = 1'b1;
            reply_data = read_value;
          end else if (busy && address != REG_PROTECT) begin
            reply = 1'b1;
            reply_status = BUS_UNAVAILABLE;
          end else begin
            reply = 1'b1;
            case (address)
              REG_ADDRESS: next.flash_address = wdata[23:0];
              REG_LENGTH:  next.length = wdata[7:0];
              REG_PROTECT: next.protect = wdata[0];
              default: begin
                next.op = wdata[3:0];
                next.refused = 1'b0;
                next.buffer_error = 1'b0;
                next.result = '0;
                next.index = '0;
                if (!known_op || (wdata[3:0] >= OP_ERASE_SECTOR && wdata[3:0] <= OP_PROGRAM && protected_block)
                    || (wdata[3:0] == OP_PROGRAM && crosses_page))
                  next.refused = 1'b1;
                else if (wdata[3:0] == OP_PROGRAM)
                  next.phase = SCAN;
                else
                  next.phase = SHIFT;
              end
            endcase
          end
        end

      // The RAM answers one cycle after its address, so byte k is taken in step k + 1.
      HOST_READ: begin
        next.host_step = state.host_step + 3'd1;
        if (state.host_step == 3'd4) begin
          reply = 1'b1;
          next.host = HOST_IDLE;
        end
      end

      default: begin
        next.host_step = state.host_step + 3'd1;
        if (state.host_step == 3'd3) begin
          reply = 1'b1;
          next.host = HOST_IDLE;
        end
      end
    endcase

    // TRANSFER
    case (state.phase)
      // Every byte of the page is checked before the command goes out, so an uncorrectable
      // byte never reaches the flash.
      SCAN: begin
        next.index = state.index + 9'd1;
        if (state.index != 9'd0 && uncorrectable_b) begin
          next.buffer_error = 1'b1;
          next.phase = IDLE;
        end else if (state.index == {1'b0, state.length} + 9'd1) begin
          next.index = '0;
          next.phase = SHIFT;
        end
      end

      SHIFT: begin
        next.cs_n = 1'b0;
        if (state.cs_n) begin
          next.shift = header_byte(state.op, state.flash_address, 2'd0);
          next.tick = '0;
          next.bit_index = '0;
        end else begin
          next.tick = state.tick + 2'd1;
          next.sck = next.tick[1];
          if (state.tick == 2'd3) begin
            next.shift = received;
            next.bit_index = state.bit_index + 3'd1;
            if (state.bit_index == 3'd7) begin
              next.index = state.index + 9'd1;
              if (state.index >= header && state.op != OP_READ && state.op != OP_PROGRAM)
                next.result = {state.result[15:0], received};
              if (state.index + 9'd1 < header)
                next.shift = header_byte(state.op, state.flash_address, 2'(state.index + 9'd1));
              else if (state.op == OP_PROGRAM)
                next.shift = byte_b;
              else
                next.shift = '0;
              if (last_byte) begin
                next.tick = '0;
                next.phase = FINISH;
              end
            end
          end
        end
      end

      // The select rises one flash clock after the last falling edge and stays high for four.
      FINISH: begin
        next.tick = state.tick + 2'd1;
        if (state.tick == 2'd3) next.cs_n = 1'b1;
        if (state.cs_n) begin
          next.tick = '0;
          next.phase = GAP;
        end
      end

      GAP: begin
        next.tick = state.tick + 2'd1;
        if (state.tick == 2'd3) next.phase = IDLE;
      end

      default: ;
    endcase
  end

  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(1'b1), .d(next), .q(state), .mismatch
  );

  // READ ASSEMBLY
  // Data in flight to the host, so these registers are single.
  assign assembly_byte = state.host_step[1:0] - 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      assembly <= '0;
      assembly_error <= 1'b0;
    end else if (state.host == HOST_READ && state.host_step != 3'd0) begin
      if (state.host_step != 3'd4) assembly[8 * assembly_byte +: 8] <= byte_a;
      assembly_error <= (state.host_step != 3'd1 && assembly_error) || uncorrectable_a;
    end

  // REPLY
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      done <= 1'b0;
      rdata <= '0;
      status <= BUS_OK;
    end else begin
      done <= reply;
      rdata <= state.host == HOST_READ ? {byte_a, assembly[23:0]} : reply_data;
      status <= state.host == HOST_READ && (assembly_error || uncorrectable_a) ? BUS_ECC : reply_status;
    end

  // PINS
  // The pins take the vote directly, so no single upset reaches the flash. The vote is monotone
  // in its copies, so three copies that change together give one clean edge.
  assign spi_clk  = state.sck;
  assign spi_cs_n = state.cs_n;
  assign spi_mosi = state.shift[7];
endmodule
