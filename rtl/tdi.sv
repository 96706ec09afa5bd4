// Time deinterleaver

module tdi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sys_n,
  input  logic       scan_en,

  input  logic [7:0] layer_active,
  input  logic       layer_active_valid,

  input  logic       cell_valid,
  input  logic [8:0] cell_q,
  input  logic [7:0] cell_data,
  input  logic       cell_last,
  input  logic [7:0] cell_tag,
  input  logic       cell_locked,

  output logic       tdi_cell_valid,
  input  logic       tdi_cell_ready,
  output logic [7:0] tdi_cell,
  output logic       tdi_cell_first,
  output logic [7:0] tdi_cell_tag,
  output logic       tdi_cell_locked,

  input  logic       bist_select,
  input  logic       bist_start_tdi_ram0,
  input  logic       bist_start_tdi_ram1,
  input  logic       bist_start_tdi_ram2,
  input  logic       bist_start_tdi_ram3,
  input  logic       bist_start_tdi_ram4,
  output logic       bist_done_tdi_ram0,
  output logic       bist_done_tdi_ram1,
  output logic       bist_done_tdi_ram2,
  output logic       bist_done_tdi_ram3,
  output logic       bist_done_tdi_ram4,
  output logic       bist_fail_tdi_ram0,
  output logic       bist_fail_tdi_ram1,
  output logic       bist_fail_tdi_ram2,
  output logic       bist_fail_tdi_ram3,
  output logic       bist_fail_tdi_ram4
);

  localparam int GROUP = 96;
  localparam int MACROS = 5;

  typedef logic [GROUP-1:0][12:0] partial_table_t;
  typedef logic [GROUP-1:0][6:0]  phase_table_t;

  // Tabulate m_r = 5r mod 96 and the sum of 95 - m_j over j < r
  function automatic phase_table_t phase_table();
    phase_table_t table_out;
    for (int r = 0; r < GROUP; r++) begin
      table_out[r] = 7'((5 * r) % GROUP);
    end
    return table_out;
  endfunction

  function automatic partial_table_t partial_table();
    partial_table_t table_out;
    int sum;
    sum = 0;
    for (int r = 0; r < GROUP; r++) begin
      table_out[r] = 13'(sum);
      sum = sum + 95 - ((5 * r) % GROUP);
    end
    return table_out;
  endfunction

  localparam phase_table_t   PHASE   = phase_table();
  localparam partial_table_t PARTIAL = partial_table();

  // Interleave length in use and its derived constants
  logic [1:0]  length_code;
  logic [1:0]  length_next;
  logic        length_change;
  logic [1:0]  scale_count;
  logic [1:0]  scale_last;
  logic [6:0]  fixed_span;
  logic [16:0] block_size;

  always_comb begin
    case (length_code)
      2'd0: begin
        scale_last   = 2'd0;
        fixed_span  = 7'd20;
        block_size = 17'd1920;
      end
      2'd1: begin
        scale_last   = 2'd0;
        fixed_span  = 7'd20;
        block_size = 17'd6480;
      end
      2'd2: begin
        scale_last   = 2'd1;
        fixed_span  = 7'd10;
        block_size = 17'd11040;
      end
      default: begin
        scale_last   = 2'd3;
        fixed_span  = 7'd5;
        block_size = 17'd20160;
      end
    endcase
  end

  // Input stage, aligned with the registered q of the address map
  logic       in_valid;
  logic       in_last;
  logic [7:0] in_data;
  logic [7:0] burst_tag;
  logic       burst_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= cell_valid;
      in_last  <= cell_valid && cell_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      in_data      <= cell_data;
      burst_tag    <= cell_tag;
      burst_locked <= cell_locked;
    end
  end

  // Reader state
  logic       read_issue;
  logic [8:0] read_q;
  logic       read_busy;
  logic [1:0] ready_count;
  logic       last_pending;
  logic       rotating;
  logic       out_valid;

  assign read_issue = !in_valid && (ready_count != 2'd0) && !read_busy && !last_pending
                      && !rotating && (!out_valid || tdi_cell_ready);

  // Split q into its group and its place in the group
  logic [8:0] entry_q;
  logic [1:0] entry_group;
  logic [6:0] entry_place;

  assign entry_q = in_valid ? cell_q : read_q;

  always_comb begin
    if (entry_q >= 9'd288) begin
      entry_group = 2'd3;
      entry_place = 7'(entry_q - 9'd288);
    end else if (entry_q >= 9'd192) begin
      entry_group = 2'd2;
      entry_place = 7'(entry_q - 9'd192);
    end else if (entry_q >= 9'd96) begin
      entry_group = 2'd1;
      entry_place = 7'(entry_q - 9'd96);
    end else begin
      entry_group = 2'd0;
      entry_place = entry_q[6:0];
    end
  end

  // Address pipeline, control
  logic a_valid;
  logic a_write;
  logic a_last;
  logic b_valid;
  logic b_write;
  logic b_last;
  logic c_valid;
  logic c_write;
  logic d_valid;
  logic d_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_write <= 1'b0;
      a_last  <= 1'b0;
      b_valid <= 1'b0;
      b_write <= 1'b0;
      b_last  <= 1'b0;
      c_valid <= 1'b0;
      c_write <= 1'b0;
      d_valid <= 1'b0;
      d_write <= 1'b0;
    end else begin
      a_valid <= in_valid || read_issue;
      a_write <= in_valid;
      a_last  <= in_last;
      b_valid <= a_valid;
      b_write <= a_write;
      b_last  <= a_last;
      c_valid <= b_valid;
      c_write <= b_write;
      d_valid <= c_valid;
      d_write <= c_write;
    end
  end

  // Address pipeline, data on a gated clock
  logic       pipe_enable;
  logic       pipe_clk;
  logic       return_1;
  logic       return_2;
  logic       return_3;

  assign pipe_enable = in_valid || read_issue || a_valid || b_valid || c_valid || d_valid
                       || return_1 || return_2 || return_3;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  logic [1:0]  a_group;
  logic [6:0]  a_place;
  logic [7:0]  a_data;
  logic        a_step;
  logic [1:0]  b_group;
  logic [6:0]  b_place;
  logic [7:0]  b_data;
  logic        b_step;
  logic [12:0] b_partial;
  logic [6:0]  b_phase;
  logic [6:0]  b_residue;
  logic [16:0] c_block;
  logic [14:0] c_partial;
  logic [10:0] c_place;
  logic [8:0]  c_position;
  logic [8:0]  c_length;
  logic [7:0]  c_data;
  logic        c_step;
  logic [16:0] d_base;
  logic [10:0] d_place;
  logic [8:0]  d_position;
  logic [7:0]  d_data;

  logic [6:0]  ring [GROUP];

  always_ff @(posedge pipe_clk) begin
    a_group   <= entry_group;
    a_place   <= entry_place;
    a_data    <= in_data;
    a_step    <= (ready_count == 2'd1);
    b_group   <= a_group;
    b_place   <= a_place;
    b_data    <= a_data;
    b_step    <= a_step;
    b_partial <= PARTIAL[a_place];
    b_phase   <= PHASE[a_place];
    b_residue <= ring[a_place];
    c_data    <= b_data;
    c_step    <= b_step && !b_write;
    d_data    <= c_data;
  end

  // Form the group block, partial sum, place and position of the cell address
  logic [6:0] b_span;
  logic [8:0] b_span_scaled;

  assign b_span = 7'd95 - b_phase;

  always_comb begin
    case (length_code)
      2'd0:    b_span_scaled = 9'd0;
      2'd1:    b_span_scaled = {2'b00, b_span};
      2'd2:    b_span_scaled = {1'b0, b_span, 1'b0};
      default: b_span_scaled = {b_span, 2'b00};
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    c_block  <= (b_group[1] ? {block_size[15:0], 1'b0} : 17'd0)
                + (b_group[0] ? block_size : 17'd0);
    c_place  <= {b_place, 4'b0000} + {2'b00, b_place, 2'b00};
    c_length <= b_span_scaled + 9'd20;
    case (length_code)
      2'd0: begin
        c_partial  <= 15'd0;
        c_position <= {2'b00, b_residue};
      end
      2'd1: begin
        c_partial  <= {2'b00, b_partial};
        c_position <= {2'b00, b_residue};
      end
      2'd2: begin
        c_partial  <= {1'b0, b_partial, 1'b0};
        c_position <= {1'b0, b_residue, scale_count[0]};
      end
      default: begin
        c_partial  <= {b_partial, 2'b00};
        c_position <= {b_residue, scale_count};
      end
    endcase
  end

  // Read one cell past the next write position while a single symbol is
  // released, because the ring already points at the next burst
  logic [8:0] c_position_step;

  assign c_position_step = c_position + {8'd0, c_step};

  always_ff @(posedge pipe_clk) begin
    d_base     <= c_block + {2'b00, c_partial};
    d_place    <= c_place;
    d_position <= (c_position_step == c_length) ? 9'd0 : c_position_step;
  end

  // Drive the macros from registers
  logic [16:0]       cell_address;
  logic [MACROS-1:0] ram_req;
  logic              ram_we;
  logic [10:0]       ram_addr;
  logic [7:0]        ram_byte;
  logic [7:0]        ram_lane;
  logic [2:0]        read_macro;
  logic [2:0]        read_lane;

  assign cell_address = d_base + {6'd0, d_place} + {8'd0, d_position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req  <= '0;
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_3 <= 1'b0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        ram_req[macro] <= d_valid && (cell_address[16:14] == 3'(macro));
      end
      return_1 <= d_valid && !d_write;
      return_2 <= return_1;
      return_3 <= return_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    ram_we   <= d_write;
    ram_addr <= cell_address[13:3];
    ram_byte <= d_data;
    for (int lane = 0; lane < 8; lane++) begin
      ram_lane[lane] <= (cell_address[2:0] == 3'(lane));
    end
  end

  logic [2:0] held_macro;
  logic [2:0] held_lane;
  logic [2:0] return_macro;
  logic [2:0] return_lane;

  // Carry the word's place to the cycle in which the wrapper gives the data
  always_ff @(posedge pipe_clk) begin
    read_macro   <= cell_address[16:14];
    read_lane    <= cell_address[2:0];
    held_macro   <= read_macro;
    held_lane    <= read_lane;
    return_macro <= held_macro;
    return_lane  <= held_lane;
  end

  // Macros and their BIST collars
  logic [MACROS-1:0] bist_start;
  logic [MACROS-1:0] bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [63:0]       ram_rdata [MACROS];
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_wmask;

  assign bist_start = {bist_start_tdi_ram4, bist_start_tdi_ram3, bist_start_tdi_ram2,
                       bist_start_tdi_ram1, bist_start_tdi_ram0};

  assign bist_done_tdi_ram0 = bist_done[0];
  assign bist_done_tdi_ram1 = bist_done[1];
  assign bist_done_tdi_ram2 = bist_done[2];
  assign bist_done_tdi_ram3 = bist_done[3];
  assign bist_done_tdi_ram4 = bist_done[4];
  assign bist_fail_tdi_ram0 = bist_fail[0];
  assign bist_fail_tdi_ram1 = bist_fail[1];
  assign bist_fail_tdi_ram2 = bist_fail[2];
  assign bist_fail_tdi_ram3 = bist_fail[3];
  assign bist_fail_tdi_ram4 = bist_fail[4];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign ram_wdata[8*lane +: 8] = ram_byte;
    assign ram_wmask[8*lane +: 8] = {8{ram_lane[lane]}};
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic        collar_req;
    logic        collar_we;
    logic [10:0] collar_addr;
    logic [63:0] collar_wdata;
    logic [63:0] collar_wmask;

    sram_1p_2048x64 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .req        (ram_req[macro]),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (ram_wdata),
      .wmask      (ram_wmask),
      .rdata      (ram_rdata[macro]),
      .bist_en    (bist_select),
      .bist_req   (collar_req),
      .bist_we    (collar_we),
      .bist_addr  (collar_addr),
      .bist_wdata (collar_wdata),
      .bist_wmask (collar_wmask)
    );

    mbist_collar #(
      .ADDR_BITS (11),
      .DATA_BITS (64),
      .TWO_PORT  (0)
    ) u_collar (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_n       (rst_sys_n),
      .start       (bist_start[macro]),
      .done        (bist_done[macro]),
      .fail        (bist_fail[macro]),
      .ram_req     (collar_req),
      .ram_we      (collar_we),
      .ram_addr    (collar_addr),
      .ram_wdata   (collar_wdata),
      .ram_wmask   (collar_wmask),
      .ram_rdata   (ram_rdata[macro]),
      .ram_b_req   (),
      .ram_b_addr  (),
      .ram_b_rdata (64'd0)
    );
  end

  // Pick the cell from the registered read word
  logic [63:0] return_word;
  logic [7:0]  return_cell;

  always_comb begin
    return_word = ram_rdata[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (return_macro == 3'(macro)) begin
        return_word = ram_rdata[macro];
      end
    end
  end

  assign return_cell = return_word[8*return_lane +: 8];

  always_ff @(posedge pipe_clk) begin
    if (return_3) begin
      tdi_cell <= return_cell;
    end
  end

  // Output handshake
  logic read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      tdi_cell_first <= 1'b0;
    end else begin
      if (return_3) begin
        out_valid      <= 1'b1;
        tdi_cell_first <= read_first;
      end else if (tdi_cell_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign tdi_cell_valid = out_valid;

  // Released symbols and their tags, oldest first
  logic       burst_end;
  logic       symbol_read;
  logic [7:0] tag_history [2];
  logic [1:0] locked_history;
  logic [7:0] oldest_tag;
  logic       frame_start;

  assign burst_end   = b_valid && b_write && b_last;
  assign symbol_read = read_issue && (read_q == 9'd383);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count    <= 2'd0;
      locked_history <= 2'b00;
      tag_history[0] <= 8'd0;
      tag_history[1] <= 8'd0;
    end else if (burst_end) begin
      // Drop the oldest symbol when the reader has fallen two behind. No read
      // is issued while the burst's last cell is in flight.
      if (ready_count == 2'd0) begin
        ready_count       <= 2'd1;
        tag_history[0]    <= burst_tag;
        locked_history[0] <= burst_locked;
      end else begin
        ready_count       <= 2'd2;
        tag_history[1]    <= burst_tag;
        locked_history[1] <= burst_locked;
        if (ready_count == 2'd2) begin
          tag_history[0]    <= tag_history[1];
          locked_history[0] <= locked_history[1];
        end
      end
    end else if (symbol_read) begin
      ready_count       <= ready_count - 2'd1;
      tag_history[0]    <= tag_history[1];
      locked_history[0] <= locked_history[1];
    end
  end

  // Give the decoded symbol's frame position, 18 symbols before the written one
  assign oldest_tag = !locked_history[0] ? tag_history[0]
                      : (tag_history[0] >= 8'd18) ? tag_history[0] - 8'd18
                      : tag_history[0] + 8'd186;
  assign frame_start = locked_history[0] && (oldest_tag == 8'd0);

  // Walk the carriers of the oldest released symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q          <= 9'd0;
      read_busy       <= 1'b0;
      read_first      <= 1'b0;
      tdi_cell_tag    <= 8'd0;
      tdi_cell_locked <= 1'b0;
    end else begin
      if (burst_end && ready_count == 2'd2) begin
        read_q <= 9'd0;
      end else if (read_issue) begin
        read_q <= (read_q == 9'd383) ? 9'd0 : read_q + 9'd1;
      end
      if (read_issue) begin
        read_busy  <= 1'b1;
        read_first <= (read_q == 9'd0);
      end else if (return_3) begin
        read_busy <= 1'b0;
      end
      if (read_issue && read_q == 9'd0) begin
        tdi_cell_tag    <= oldest_tag;
        tdi_cell_locked <= locked_history[0];
      end
    end
  end

  // Advance the line positions once a symbol
  logic       rotate_start;
  logic       rotate_clear;
  logic       ring_clear;
  logic [6:0] rotate_place;
  logic [6:0] rotate_phase;
  logic [6:0] rotate_span;
  logic [6:0] rotate_modulus;
  logic [6:0] ring_next;
  logic       ring_clk;

  // Take a new interleave length at a decoded frame start, or at once while unlocked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_next   <= 2'd0;
      length_change <= 1'b1;
    end else if (rotate_start && rotate_clear) begin
      length_change <= 1'b0;
    end else if (layer_active_valid && !layer_active[7] && layer_active[6:5] != length_code
                 && (!tdi_cell_locked || (read_issue && read_q == 9'd0 && frame_start))) begin
      length_next   <= layer_active[6:5];
      length_change <= 1'b1;
    end
  end

  assign rotate_clear = length_change;
  assign rotate_start = !rotating && (burst_end || length_change) && (rotate_clear || scale_count == scale_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      rotating     <= 1'b0;
      ring_clear   <= 1'b0;
      rotate_place <= 7'd0;
      rotate_phase <= 7'd0;
      scale_count    <= 2'd0;
      length_code  <= 2'd0;
    end else begin
      if (in_valid && in_last) begin
        last_pending <= 1'b1;
      end else if (burst_end) begin
        last_pending <= 1'b0;
      end
      if (rotate_start) begin
        rotating     <= 1'b1;
        ring_clear   <= rotate_clear;
        rotate_place <= 7'd0;
        rotate_phase <= 7'd0;
        scale_count    <= 2'd0;
        if (rotate_clear) begin
          length_code <= length_next;
        end
      end else if (rotating) begin
        rotating     <= (rotate_place != 7'd95);
        rotate_place <= rotate_place + 7'd1;
        rotate_phase <= (rotate_phase >= 7'd91) ? rotate_phase - 7'd91 : rotate_phase + 7'd5;
      end else if (burst_end) begin
        scale_count <= scale_count + 2'd1;
      end
    end
  end

  // Shift the ring through one incrementer, modulo the line length over the scale
  assign rotate_span    = 7'd95 - rotate_phase;
  assign rotate_modulus = (length_code == 2'd0) ? 7'd19 : rotate_span + fixed_span - 7'd1;
  assign ring_next      = (ring_clear || ring[0] == rotate_modulus) ? 7'd0 : ring[0] + 7'd1;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotating),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int place = 0; place < GROUP - 1; place++) begin
      ring[place] <= ring[place + 1];
    end
    ring[GROUP - 1] <= ring_next;
  end

endmodule
