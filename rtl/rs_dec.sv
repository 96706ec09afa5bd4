// RS(204,188) decoder

module rs_dec (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sys_n,
  input  logic       scan_en,

  input  logic       rsin_valid,
  input  logic [7:0] rsin_data,
  input  logic       rsin_first,
  input  logic       decoding,

  output logic       pkt_valid,
  input  logic       pkt_ready,
  output logic [7:0] pkt_data,
  output logic       pkt_first,
  output logic       pkt_err,
  output logic [3:0] rs_corrected,

  input  logic       bist_select,
  input  logic       bist_start_rsp_ram,
  output logic       bist_done_rsp_ram,
  output logic       bist_fail_rsp_ram
);

  localparam logic [7:0] LAST_BYTE = 8'd203;
  localparam logic [7:0] LAST_DATA = 8'd187;

  // The search starts one step in, so that step c tests byte c - 51 and the
  // error list fills in byte order. Step 255 is that first step.
  localparam logic [7:0] FIRST_POSITION = 8'd51;
  localparam logic [7:0] LAST_STEP      = 8'd254;
  localparam logic [7:0] PRE_STEP       = 8'd255;

  typedef enum logic [3:0] {
    IDLE,
    SYNDROME,
    BM_DELTA,
    BM_UPDATE,
    OMEGA,
    CHIEN,
    FORNEY,
    ALIGN,
    OUTPUT
  } state_t;

  // Write each packet into its half of the buffer as it arrives
  // A stop of the decoders drops the packet being written, so that the next
  // start begins at a first byte, as after a reset.
  logic       in_started;
  logic       in_take;
  logic [7:0] in_index;
  logic [7:0] in_position;
  logic       in_half;
  logic [1:0] full;
  logic       eng_half;
  logic       out_done;

  assign in_take     = rsin_valid && (in_started || rsin_first);
  assign in_position = rsin_first ? 8'd0 : in_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_started <= 1'b0;
      in_index   <= 8'd0;
      in_half    <= 1'b0;
      full       <= 2'b00;
      eng_half   <= 1'b0;
    end else begin
      if (!decoding) begin
        in_started <= 1'b0;
      end else if (in_take) begin
        in_started <= 1'b1;
      end
      if (in_take) begin
        if (in_position == LAST_BYTE) begin
          in_index <= 8'd0;
          in_half  <= !in_half;
        end else begin
          in_index <= in_position + 8'd1;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (in_take && (in_position == LAST_BYTE) && (in_half == 1'(h))) begin
          full[h] <= 1'b1;
        end else if (out_done && (eng_half == 1'(h))) begin
          full[h] <= 1'b0;
        end
      end
      if (out_done) begin
        eng_half <= !eng_half;
      end
    end
  end

  // Engine sequence
  state_t     state;
  logic [7:0] count;
  logic [3:0] step;
  logic [3:0] round;
  logic       eng_read;
  logic       eng_issue;
  logic [1:0] return_valid;
  logic [1:0] return_lane;
  logic [15:0] ram_rdata;
  logic [7:0] return_byte;
  logic       read_waiting;

  assign eng_issue   = eng_read && !in_take;
  assign return_byte = return_lane[1] ? ram_rdata[15:8] : ram_rdata[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], eng_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_lane <= {return_lane[0], count[0]};
  end

  // Registers of the decoder
  // Keep these arrays packed. Synthesis merges the words of an unpacked array
  // into wider ones numbered by group, so the netlist's evaluator[1] would hold
  // word 4 and the register names no longer match the RTL.
  logic [15:0][7:0] syndrome;
  logic [8:0][7:0]  window;
  logic [8:0][7:0]  locator;
  logic [8:0][7:0]  previous;
  logic [7:0][7:0]  evaluator;
  logic [7:0] gamma;
  logic [7:0] delta;
  logic [7:0] carry;
  logic [4:0] degree;
  logic [3:0] roots;
  logic       failed;
  logic [7:0] power;
  logic [7:0] inverse;
  logic [7:0] error_sum;
  logic [7:0] error_position;

  logic [7:0]      list_valid;
  logic [7:0][7:0] list_position;
  logic [7:0][7:0] list_value;

  // Chien sums and the current position
  logic [7:0] locator_sum;
  logic [7:0] locator_odd;
  logic [7:0] evaluator_sum;
  logic       is_root;
  logic       in_code;
  logic [7:0] position;

  always_comb begin
    locator_sum   = 8'h00;
    evaluator_sum = 8'h00;
    for (int j = 0; j < 9; j++) begin
      locator_sum = locator_sum ^ locator[j];
    end
    for (int i = 0; i < 8; i++) begin
      evaluator_sum = evaluator_sum ^ evaluator[i];
    end
  end

  assign locator_odd = locator[1] ^ locator[3] ^ locator[5] ^ locator[7];
  assign is_root     = (locator_sum == 8'h00) && (count != PRE_STEP);
  assign in_code     = (count >= FIRST_POSITION);
  assign position    = count - FIRST_POSITION;

  // Shared multipliers
  logic [7:0] mul_a_x;
  logic [7:0] mul_a_y;
  logic [7:0] mul_a;
  logic [7:0] mul_b_x;
  logic [7:0] mul_b_y;
  logic [7:0] mul_b;
  logic [7:0] window_tap;
  logic       swap;

  // Select the tap for steps 1 to 9 and zero otherwise, to avoid a read
  // beyond the window at step 0 and after step 9.
  always_comb begin
    window_tap = 8'h00;
    for (int j = 0; j < 9; j++) begin
      if (step == 4'(j + 1)) begin
        window_tap = window[j];
      end
    end
  end

  always_comb begin
    case (state)
      FORNEY: begin
        mul_a_x = inverse;
        mul_a_y = inverse;
        mul_b_x = (step == 4'd8) ? error_sum : power;
        mul_b_y = (step == 4'd8) ? power : inverse;
      end
      BM_UPDATE: begin
        mul_a_x = gamma;
        mul_a_y = locator[0];
        mul_b_x = delta;
        mul_b_y = carry;
      end
      default: begin
        mul_a_x = locator[0];
        mul_a_y = window_tap;
        mul_b_x = delta;
        mul_b_y = carry;
      end
    endcase
  end

  rs_gf_mul u_mul_a (
    .a       (mul_a_x),
    .b       (mul_a_y),
    .product (mul_a)
  );

  rs_gf_mul u_mul_b (
    .a       (mul_b_x),
    .b       (mul_b_y),
    .product (mul_b)
  );

  // Take B as the next locator's shift source only on a length change
  assign swap = (delta != 8'h00) && ({degree, 1'b0} <= {2'b00, round});

  // Step the sequence
  logic list_push;
  logic list_shift;
  logic out_accept;
  logic [7:0] corrected_byte;
  logic       correct_here;

  assign out_accept   = pkt_valid && pkt_ready;
  assign out_done     = (state == OUTPUT) && out_accept && (count == LAST_DATA);
  assign correct_here = !failed && list_valid[0] && (list_position[0] == count);
  assign corrected_byte = correct_here ? return_byte ^ list_value[0] : return_byte;
  assign list_push    = (state == FORNEY) && (step == 4'd8);
  assign list_shift   = list_push
                     || ((state == ALIGN) && (step != 4'd8))
                     || ((state == OUTPUT) && return_valid[1] && correct_here);
  assign eng_read     = ((state == SYNDROME) && (count != 8'd204))
                     || ((state == OUTPUT) && !read_waiting && !pkt_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= 8'd0;
      step         <= 4'd0;
      round        <= 4'd0;
      read_waiting <= 1'b0;
      pkt_valid    <= 1'b0;
      pkt_first    <= 1'b0;
      pkt_err      <= 1'b0;
      rs_corrected <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          count <= 8'd0;
          if (full[eng_half]) begin
            state <= SYNDROME;
          end
        end

        SYNDROME: begin
          if (eng_issue) begin
            count <= count + 8'd1;
          end
          if ((count == 8'd204) && (return_valid == 2'b00)) begin
            state <= BM_DELTA;
            step  <= 4'd0;
            round <= 4'd0;
          end
        end

        BM_DELTA: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= BM_UPDATE;
            step  <= 4'd0;
          end
        end

        BM_UPDATE: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            step  <= 4'd0;
            round <= round + 4'd1;
            if (round == 4'd15) begin
              state <= OMEGA;
            end else begin
              state <= BM_DELTA;
            end
          end
        end

        OMEGA: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step  <= 4'd0;
            round <= round + 4'd1;
            if (round == 4'd7) begin
              state <= CHIEN;
              count <= PRE_STEP;
            end
          end
        end

        CHIEN: begin
          count <= count + 8'd1;
          if (is_root && in_code && (locator_odd != 8'h00) && (roots != 4'd8)) begin
            state <= FORNEY;
            step  <= 4'd0;
          end else if (count == LAST_STEP) begin
            state <= ALIGN;
            step  <= roots;
          end
        end

        FORNEY: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            if (count == PRE_STEP) begin
              state <= ALIGN;
              step  <= roots;
            end else begin
              state <= CHIEN;
            end
          end
        end

        ALIGN: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            state <= OUTPUT;
            count <= 8'd0;
          end
        end

        OUTPUT: begin
          if (eng_issue) begin
            read_waiting <= 1'b1;
          end
          if (return_valid[1]) begin
            read_waiting <= 1'b0;
            pkt_valid    <= 1'b1;
            pkt_first    <= (count == 8'd0);
            pkt_err      <= failed;
            rs_corrected <= failed ? 4'd0 : roots;
          end
          if (out_accept) begin
            pkt_valid <= 1'b0;
            count     <= count + 8'd1;
            if (count == LAST_DATA) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == OUTPUT) && return_valid[1]) begin
      pkt_data <= corrected_byte;
    end
  end

  // Decoder datapath, clocked only while the engine runs
  logic eng_clk;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gclk        (eng_clk)
  );

  // Syndromes by Horner's rule, then rotated into the window one a round
  logic [7:0] syndrome_scaled [16];

  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    rs_gf_scale #(.POWER(i)) u_scale (
      .value  (syndrome[i]),
      .scaled (syndrome_scaled[i])
    );
  end

  logic window_load;

  assign window_load = ((state == BM_DELTA) || (state == OMEGA)) && (step == 4'd0);

  always_ff @(posedge eng_clk) begin
    if (state == IDLE || (state == SYNDROME && count == 8'd0 && !return_valid[1])) begin
      for (int i = 0; i < 16; i++) begin
        syndrome[i] <= 8'h00;
      end
    end else if (state == SYNDROME && return_valid[1]) begin
      for (int i = 0; i < 16; i++) begin
        syndrome[i] <= syndrome_scaled[i] ^ return_byte;
      end
    end else if (window_load) begin
      for (int i = 0; i < 15; i++) begin
        syndrome[i] <= syndrome[i+1];
      end
      syndrome[15] <= syndrome[0];
    end
  end

  always_ff @(posedge eng_clk) begin
    if (state == SYNDROME || (state == BM_UPDATE && step == 4'd8 && round == 4'd15)) begin
      for (int j = 0; j < 9; j++) begin
        window[j] <= 8'h00;
      end
    end else if (window_load) begin
      window[0] <= syndrome[0];
      for (int j = 1; j < 9; j++) begin
        window[j] <= window[j-1];
      end
    end
  end

  // Discrepancy and evaluator sums
  always_ff @(posedge eng_clk) begin
    if (window_load) begin
      delta <= 8'h00;
    end else if ((state == BM_DELTA) || (state == OMEGA)) begin
      delta <= delta ^ mul_a;
    end
  end

  // Locator and its shift source, rotated one coefficient a cycle
  logic [7:0] locator_scaled   [9];
  logic [7:0] evaluator_scaled [8];

  for (genvar j = 0; j < 9; j++) begin : g_locator
    rs_gf_scale #(.POWER(j)) u_scale (
      .value  (locator[j]),
      .scaled (locator_scaled[j])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_evaluator
    rs_gf_scale #(.POWER(i)) u_scale (
      .value  (evaluator[i]),
      .scaled (evaluator_scaled[i])
    );
  end

  logic chien_step;

  assign chien_step = (state == CHIEN);

  always_ff @(posedge eng_clk) begin
    if (state == SYNDROME) begin
      locator[0]  <= 8'h01;
      previous[0] <= 8'h01;
      for (int j = 1; j < 9; j++) begin
        locator[j]  <= 8'h00;
        previous[j] <= 8'h00;
      end
    end else if (((state == BM_DELTA) || (state == OMEGA)) && (step != 4'd0)) begin
      for (int j = 0; j < 8; j++) begin
        locator[j] <= locator[j+1];
      end
      locator[8] <= locator[0];
    end else if (state == BM_UPDATE) begin
      for (int j = 0; j < 8; j++) begin
        locator[j]  <= locator[j+1];
        previous[j] <= previous[j+1];
      end
      locator[8]  <= mul_a ^ mul_b;
      previous[8] <= swap ? locator[0] : carry;
    end else if (chien_step) begin
      for (int j = 0; j < 9; j++) begin
        locator[j] <= locator_scaled[j];
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (state == BM_UPDATE) begin
      carry <= previous[0];
    end else begin
      carry <= 8'h00;
    end
  end

  // Length and scale at the end of each round
  always_ff @(posedge eng_clk) begin
    if (state == SYNDROME) begin
      degree <= 5'd0;
      gamma  <= 8'h01;
    end else if ((state == BM_UPDATE) && (step == 4'd8) && swap) begin
      degree <= {1'b0, round} + 5'd1 - degree;
      gamma  <= delta;
    end
  end

  // Evaluator coefficients, appended after each sum
  always_ff @(posedge eng_clk) begin
    if ((state == OMEGA) && (step == 4'd9)) begin
      for (int i = 0; i < 7; i++) begin
        evaluator[i] <= evaluator[i+1];
      end
      evaluator[7] <= delta ^ mul_a;
    end else if (chien_step) begin
      for (int i = 0; i < 8; i++) begin
        evaluator[i] <= evaluator_scaled[i];
      end
    end
  end

  // Count roots and flag a failure
  always_ff @(posedge eng_clk) begin
    if (state == SYNDROME) begin
      roots  <= 4'd0;
      failed <= 1'b0;
    end else begin
      if ((state == BM_UPDATE) && (step == 4'd8) && swap && ({1'b0, round} + 5'd1 - degree > 5'd8)) begin
        failed <= 1'b1;
      end
      if (chien_step && is_root) begin
        if (!in_code || (locator_odd == 8'h00) || (roots == 4'd8)) begin
          failed <= 1'b1;
        end else begin
          roots <= roots + 4'd1;
        end
      end
      if ((state == ALIGN) && (step == roots) && ({1'b0, roots} != degree)) begin
        failed <= 1'b1;
      end
    end
  end

  // Error value: the odd part's inverse as its 254th power, times the evaluator
  always_ff @(posedge eng_clk) begin
    if (chien_step) begin
      inverse        <= locator_odd;
      power          <= 8'h01;
      error_sum      <= evaluator_sum;
      error_position <= position;
    end else if (state == FORNEY) begin
      inverse <= mul_a;
      if (step != 4'd0) begin
        power <= mul_b;
      end
    end
  end

  // Error list, oldest first after the alignment shifts
  always_ff @(posedge eng_clk) begin
    if (state == SYNDROME) begin
      for (int n = 0; n < 8; n++) begin
        list_valid[n] <= 1'b0;
      end
    end else if (list_shift) begin
      for (int n = 0; n < 7; n++) begin
        list_valid[n]    <= list_valid[n+1];
        list_position[n] <= list_position[n+1];
        list_value[n]    <= list_value[n+1];
      end
      list_valid[7]    <= list_push;
      list_position[7] <= error_position;
      list_value[7]    <= mul_b;
    end
  end

  // Packet buffer and its BIST collar
  logic        ram_req;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [15:0] bist_wdata;
  logic [15:0] bist_wmask;

  assign ram_req  = in_take || eng_issue;
  assign ram_we   = in_take;
  assign ram_addr = in_take ? {in_half, in_position[7:1]} : {eng_half, count[7:1]};

  sram_1p_256x16 rsp_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (ram_req),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      ({rsin_data, rsin_data}),
    .wmask      ({{8{in_position[0]}}, {8{!in_position[0]}}}),
    .rdata      (ram_rdata),
    .bist_en    (bist_select),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .TWO_PORT  (0)
  ) u_rsp_ram_bist (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_rsp_ram),
    .done        (bist_done_rsp_ram),
    .fail        (bist_fail_rsp_ram),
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
