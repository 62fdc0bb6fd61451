import pathlib
import sys

PLANTS = {
    "repeat": ("host_protocol.sv",
               "assign repeated        = state.reply_valid && header_sequence == state.last_sequence;",
               "assign repeated        = 1'b0;"),
    "fcs": ("eth_mac_rx.sv",
            "crc == CRC32_RESIDUE",
            "1'b1"),
    "unavailable": ("bus_bridge.sv",
                    "assign available = enabled && !held_in_reset;",
                    "assign available = 1'b1;"),
    "hold": ("host_protocol.sv",
             "assign bus_address   = state.address;",
             "assign bus_address   = state.issued ? 32'd0 : state.address;"),
    "step": ("host_protocol.sv",
             "step_clear = state.idle || state.decide || (state.data && last_taken);",
             "step_clear = state.idle || state.decide;"),
    "gray": ("eth_mac_rx.sv",
             "read_ptr[i] <= read_high[0] ^ (^(read_low_gray >> i));",
             "read_ptr[i] <= ^(read_low_gray >> i);"),
    "double": ("eth_arp_udp.sv",
               "end else if (reply_request && !tx.done) begin",
               "end else if (reply_request) begin"),
    "ready": ("eth_arp_udp.sv",
              "rx_next.open = rx.index != 6'd41 && !frame_last;",
              "rx_next.open = !frame_last;"),
    "commit": ("eth_mac_rx.sv",
               "next.commit_left = state.publish ? backlog_less : backlog;",
               "next.commit_left = backlog;"),
    "pad": ("eth_mac_tx.sv",
            "assign data_full    = state.count[5:0] == 6'd58;",
            "assign data_full    = state.count[5:0] == 6'd56;"),
    "gap": ("eth_mac_tx.sv",
            "assign gap_due      = state.count[3:0] == 4'd10;",
            "assign gap_due      = state.count[3:0] == 4'd9;"),
    "last": ("host_protocol.sv",
             "next.last_word = state.done == state.count;",
             "next.last_word = state.done + 7'd1 == state.count;"),
    "drain": ("host_protocol.sv",
              "next.left_zero = state.left_one;",
              "next.left_zero = 1'b0;"),
    "vote": ("ctrl_regs.sv",
             ".b(copy_data[1]), .c(copy_data[2])",
             ".b(copy_data[1]), .c(copy_data[1])"),
    "frame": ("ctrl_regs.sv",
              "localparam int FRAME = 19;",
              "localparam int FRAME = 3;"),
}

name, folder = sys.argv[1], pathlib.Path(sys.argv[2])
file_name, original, planted = PLANTS[name]
path = folder / file_name
text = path.read_text()
if text.count(original) != 1:
    sys.exit(f"mutant {name}: line not found in {file_name}")
path.write_text(text.replace(original, planted))
