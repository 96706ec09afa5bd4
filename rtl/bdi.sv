// Byte deinterleaver and energy dispersal removal

module bdi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sys_n,
  input  logic       scan_en,

  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_frame_start,
  input  logic       decoding,

  output logic       rsin_valid,
  output logic [7:0] rsin_data,
  output logic       rsin_first,

  input  logic       bist_select,
  input  logic       bist_start_bdi_ram,
  output logic       bist_done_bdi_ram,
  output logic       bist_fail_bdi_ram
);

  // Every branch line is full once branch 0 has seen 187 bytes
  localparam logic [11:0] FILL_BYTES = 12'd2244;

  logic        started;
  logic [3:0]  branch;
  logic [7:0]  packet_index;
  logic [11:0] fill_count;
  logic        filled;
  logic        take;

  assign take   = byte_valid && (started || byte_frame_start);
  assign filled = (fill_count == FILL_BYTES);

  // Count branches, packet bytes and the fill from the frame start. The
  // frame starts on the byte after a sync byte, so sync bytes sit at 203.
  // A stop of the decoders clears the fill, as a reset does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      branch       <= 4'd0;
      packet_index <= 8'd0;
      fill_count   <= 12'd0;
    end else if (!decoding) begin
      started    <= 1'b0;
      fill_count <= 12'd0;
    end else if (take) begin
      started <= 1'b1;
      if (byte_frame_start) begin
        branch       <= 4'd1;
        packet_index <= 8'd1;
      end else begin
        branch       <= (branch == 4'd11) ? 4'd0 : branch + 4'd1;
        packet_index <= (packet_index == 8'd203) ? 8'd0 : packet_index + 8'd1;
      end
      if (!filled) begin
        fill_count <= fill_count + 12'd1;
      end
    end
  end

  // Line pointers, one per branch with a delay
  logic [7:0]  pointer [11];
  logic [7:0]  line_length;
  logic [10:0] line_base;
  logic [3:0]  take_branch;
  logic [7:0]  take_pointer;
  logic [10:0] byte_addr;

  assign take_branch  = byte_frame_start ? 4'd0 : branch;
  assign take_pointer = (take_branch == 4'd11) ? 8'd0 : pointer[take_branch];

  always_comb begin
    case (take_branch)
      4'd0:    line_base = 11'd0;
      4'd1:    line_base = 11'd187;
      4'd2:    line_base = 11'd357;
      4'd3:    line_base = 11'd510;
      4'd4:    line_base = 11'd646;
      4'd5:    line_base = 11'd765;
      4'd6:    line_base = 11'd867;
      4'd7:    line_base = 11'd952;
      4'd8:    line_base = 11'd1020;
      4'd9:    line_base = 11'd1071;
      4'd10:   line_base = 11'd1105;
      default: line_base = 11'd0;
    endcase
  end

  assign line_length = 8'(17 * 11) - {take_branch, 4'b0000} - {4'b0000, take_branch};
  assign byte_addr   = line_base + {3'b000, take_pointer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 11; j++) begin
        pointer[j] <= 8'd0;
      end
    end else if (take && (take_branch != 4'd11)) begin
      pointer[take_branch] <= (take_pointer == line_length - 8'd1) ? 8'd0 : take_pointer + 8'd1;
    end
  end

  // Read the oldest byte of the line, then write the new byte in its place
  logic        write_pending;
  logic [9:0]  write_addr;
  logic        write_lane;
  logic [7:0]  write_byte;
  logic        read_now;
  logic [15:0] ram_rdata;

  assign read_now = take && (take_branch != 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_addr <= byte_addr[10:1];
      write_lane <= byte_addr[0];
      write_byte <= byte_data;
    end
  end

  // Follow each byte to the output, two cycles behind its read
  logic [1:0] out_valid;
  logic [1:0] out_take;
  logic [1:0] out_direct;
  logic [1:0] out_lane;
  logic [1:0] out_sync;
  logic [1:0] out_first;
  logic [7:0] direct_byte [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_take  <= 2'b00;
    end else begin
      out_valid <= {out_valid[0], take && filled};
      out_take  <= {out_take[0], take};
    end
  end

  always_ff @(posedge clk) begin
    out_direct     <= {out_direct[0], take_branch == 4'd11};
    out_lane       <= {out_lane[0], byte_addr[0]};
    out_sync       <= {out_sync[0], !byte_frame_start && (packet_index == 8'd203)};
    out_first      <= {out_first[0], byte_frame_start};
    direct_byte[0] <= byte_data;
    direct_byte[1] <= direct_byte[0];
  end

  // Energy dispersal sequence, loaded at the frame's first byte
  localparam logic [14:0] PRBS_INIT = 15'b000_0000_1010_1001;

  logic [14:0] prbs;
  logic [14:0] prbs_now;
  logic [14:0] prbs_next;
  logic [7:0]  prbs_byte;

  assign prbs_now = out_first[1] ? PRBS_INIT : prbs;

  always_comb begin
    prbs_next = prbs_now;
    for (int k = 0; k < 8; k++) begin
      prbs_byte[7-k] = prbs_next[13] ^ prbs_next[14];
      prbs_next      = {prbs_next[13:0], prbs_byte[7-k]};
    end
  end

  // The sequence runs through the sync bytes but is not applied to them.
  logic prbs_clk;

  clock_gate u_prbs_gate (
    .clk         (clk),
    .enable      (out_take[1]),
    .test_enable (scan_en),
    .gclk        (prbs_clk)
  );

  always_ff @(posedge prbs_clk) begin
    prbs <= prbs_next;
  end

  // Descramble and send
  logic [7:0] line_byte;

  assign line_byte = out_direct[1] ? direct_byte[1] : (out_lane[1] ? ram_rdata[15:8] : ram_rdata[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsin_valid <= 1'b0;
      rsin_first <= 1'b0;
    end else begin
      rsin_valid <= out_valid[1];
      rsin_first <= out_valid[1] && out_sync[1];
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid[1]) begin
      rsin_data <= out_sync[1] ? line_byte : line_byte ^ prbs_byte;
    end
  end

  // Line memory and its BIST collar
  logic        ram_req;
  logic [9:0]  ram_addr;
  logic        bist_req;
  logic        bist_we;
  logic [9:0]  bist_addr;
  logic [15:0] bist_wdata;
  logic [15:0] bist_wmask;

  assign ram_req  = read_now || write_pending;
  assign ram_addr = write_pending ? write_addr : byte_addr[10:1];

  sram_1p_1024x16 bdi_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (ram_req),
    .we         (write_pending),
    .addr       (ram_addr),
    .wdata      ({write_byte, write_byte}),
    .wmask      ({{8{write_lane}}, {8{!write_lane}}}),
    .rdata      (ram_rdata),
    .bist_en    (bist_select),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  mbist_collar #(
    .ADDR_BITS (10),
    .DATA_BITS (16),
    .TWO_PORT  (0)
  ) u_bdi_ram_bist (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_bdi_ram),
    .done        (bist_done_bdi_ram),
    .fail        (bist_fail_bdi_ram),
    .ram_req     (bist_req),
    .ram_we      (bist_we),
    .ram_addr    (bist_addr),
    .ram_wdata   (bist_wdata),
    .ram_wmask   (bist_wmask),
    .ram_rdata   (ram_rdata),
    .ram_b_req   (),
    .ram_b_addr  (),
    .ram_b_rdata ({16{1'b0}})
  );

endmodule
