// Viterbi decoder, K = 7, rate 1/2 mother code

module viterbi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sys_n,
  input  logic       scan_en,

  input  logic       vit_valid,
  output logic       vit_ready,
  input  logic [3:0] vit_soft0,
  input  logic [3:0] vit_soft1,
  input  logic [1:0] vit_erase,
  input  logic       vit_frame_start,
  input  logic       decoding,

  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_frame_start,

  input  logic       bist_select,
  input  logic       bist_start_vit_ram,
  output logic       bist_done_vit_ram,
  output logic       bist_fail_vit_ram
);

  // Traceback settles over 128 steps, then decodes a block of 64
  localparam int BLOCK   = 64;
  localparam int SETTLE  = 128;
  localparam int READS   = SETTLE + BLOCK;

  logic       live;
  logic       busy;
  logic [2:0] step_phase;
  logic       accept;
  logic       step_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // Run eight cycles a decoded bit, taking the next pair in the last one
  assign step_end  = busy && (step_phase == 3'd7);
  assign vit_ready = live && (!busy || step_end);
  assign accept    = vit_valid && vit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step_phase <= 3'd0;
    end else if (accept) begin
      busy       <= 1'b1;
      step_phase <= 3'd0;
    end else if (busy) begin
      busy       <= !step_end;
      step_phase <= step_phase + 3'd1;
    end
  end

  // Form the branch metrics of the four codewords
  logic [3:0] cost_x0;
  logic [3:0] cost_x1;
  logic [3:0] cost_y0;
  logic [3:0] cost_y1;
  logic [4:0] branch [4];

  assign cost_x0 = vit_erase[0] ? 4'd0 : {vit_soft0[3], ~vit_soft0[2:0]};
  assign cost_x1 = vit_erase[0] ? 4'd0 : {~vit_soft0[3], vit_soft0[2:0]};
  assign cost_y0 = vit_erase[1] ? 4'd0 : {vit_soft1[3], ~vit_soft1[2:0]};
  assign cost_y1 = vit_erase[1] ? 4'd0 : {~vit_soft1[3], vit_soft1[2:0]};

  always_ff @(posedge clk) begin
    if (accept) begin
      branch[0] <= 5'(cost_x0) + 5'(cost_y0);
      branch[1] <= 5'(cost_x0) + 5'(cost_y1);
      branch[2] <= 5'(cost_x1) + 5'(cost_y0);
      branch[3] <= 5'(cost_x1) + 5'(cost_y1);
    end
  end

  // Feed the butterflies from the old metrics and collect the new ones by group
  logic [8:0] old_metric [64];
  logic [8:0] new_metric [56];
  logic [8:0] acs_low  [4];
  logic [8:0] acs_high [4];
  logic [3:0] surv_low;
  logic [3:0] surv_high;
  logic       old_clk;

  for (genvar i = 0; i < 4; i++) begin : g_acs
    logic [1:0] code;
    logic [4:0] branch_same;
    logic [4:0] branch_other;

    // Label the butterfly by the code bits of its state-0 branch
    assign code[1]      = step_phase[2] ^ step_phase[1] ^ step_phase[0];
    assign code[0]      = step_phase[1] ^ step_phase[0] ^ 1'(i % 2);
    assign branch_same  = branch[code];
    assign branch_other = branch[~code];

    vit_acs u_acs (
      .metric0       (old_metric[2*i]),
      .metric1       (old_metric[2*i+1]),
      .branch_same   (branch_same),
      .branch_other  (branch_other),
      .low_metric    (acs_low[i]),
      .low_survivor  (surv_low[i]),
      .high_metric   (acs_high[i]),
      .high_survivor (surv_high[i])
    );
  end

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (old_clk)
  );

  // Shift the old rows up, then load the new metrics at the step end
  logic [8:0] load_metric [64];

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      for (int i = 0; i < 4; i++) begin
        load_metric[4*g+i]    = new_metric[4*g+i];
        load_metric[32+4*g+i] = new_metric[28+4*g+i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      load_metric[28+i] = acs_low[i];
      load_metric[60+i] = acs_high[i];
    end
  end

  // Row 7 is read only in the first cycle of a step, so it always loads.
  always_ff @(posedge old_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 64; n++) begin
        old_metric[n] <= 9'd0;
      end
    end else begin
      for (int n = 0; n < 56; n++) begin
        old_metric[n] <= step_end ? load_metric[n] : old_metric[n+8];
      end
      for (int n = 56; n < 64; n++) begin
        old_metric[n] <= load_metric[n];
      end
    end
  end

  // Keep each group's new metrics and survivors until the step ends
  logic [63:0] survivor_word;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic       group_clk;
    logic [3:0] keep_low;
    logic [3:0] keep_high;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (busy && (step_phase == 3'(g))),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      keep_low  <= surv_low;
      keep_high <= surv_high;
    end

    assign survivor_word[4*g+3:4*g]       = keep_low;
    assign survivor_word[32+4*g+3:32+4*g] = keep_high;

    if (g < 7) begin : g_store
      logic [8:0] metric_low  [4];
      logic [8:0] metric_high [4];

      always_ff @(posedge group_clk) begin
        for (int i = 0; i < 4; i++) begin
          metric_low[i]  <= acs_low[i];
          metric_high[i] <= acs_high[i];
        end
      end

      for (genvar i = 0; i < 4; i++) begin : g_out
        assign new_metric[4*g+i]    = metric_low[i];
        assign new_metric[28+4*g+i] = metric_high[i];
      end
    end
  end

  // Write each survivor word in the cycle after its step
  logic       write_now;
  logic [7:0] write_addr;
  logic [7:0] step_addr;
  logic       filled;
  logic       frame_pending;
  logic [7:0] frame_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now     <= 1'b0;
      write_addr    <= 8'd0;
      step_addr     <= 8'd0;
      filled        <= 1'b0;
    end else begin
      write_now <= step_end;
      if (write_now) begin
        write_addr <= write_addr + 8'd1;
        if (write_addr == 8'(READS - 1)) begin
          filled <= 1'b1;
        end
      end
      if (accept) begin
        step_addr <= step_addr + 8'd1;
      end
    end
  end

  // Traceback after every block of 64 words, once 192 are stored
  logic       tb_start;
  logic       tb_active;
  logic [7:0] tb_addr;
  logic [7:0] tb_issued;
  logic       tb_issue;
  logic [1:0] issue_delay;
  logic [1:0] decode_delay;
  logic [1:0] last_delay;
  logic [5:0] tb_state;
  logic [7:0] tb_base;
  logic       tb_bit;
  logic [63:0] ram_rdata;

  assign tb_start = write_now && (write_addr[5:0] == 6'd63)
                 && (filled || (write_addr == 8'(READS - 1)));
  assign tb_issue = tb_active && (tb_issued != 8'(READS)) && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_active    <= 1'b0;
      tb_addr      <= 8'd0;
      tb_issued    <= 8'd0;
      tb_base      <= 8'd0;
      issue_delay  <= 2'b00;
      decode_delay <= 2'b00;
      last_delay   <= 2'b00;
    end else begin
      if (tb_start) begin
        tb_active <= 1'b1;
        tb_addr   <= write_addr;
        tb_issued <= 8'd0;
        tb_base   <= write_addr + 8'(256 - READS + 1);
      end else if (tb_issue) begin
        tb_addr   <= tb_addr - 8'd1;
        tb_issued <= tb_issued + 8'd1;
      end else if (last_delay[1]) begin
        tb_active <= 1'b0;
      end
      issue_delay  <= {issue_delay[0], tb_issue};
      decode_delay <= {decode_delay[0], tb_issue && (tb_issued >= 8'(SETTLE))};
      last_delay   <= {last_delay[0], tb_issue && (tb_issued == 8'(READS - 1))};
    end
  end

  // Follow the survivors back from state 0
  assign tb_bit = ram_rdata[tb_state];

  always_ff @(posedge clk) begin
    if (tb_start) begin
      tb_state <= 6'd0;
    end else if (issue_delay[1]) begin
      tb_state <= {tb_state[4:0], tb_bit};
    end
  end

  // Collect the decoded block, earliest bit at index 0
  logic [63:0] decoded;
  logic        decoded_clk;

  clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (decode_delay[1]),
    .test_enable (scan_en),
    .gclk        (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded <= {decoded[62:0], tb_state[5]};
  end

  // Walk the block one bit a cycle, packing bytes from the frame's first bit
  logic       sending;
  logic [5:0] send_index;
  logic [7:0] send_addr;
  logic       send_bit;
  logic       aligned;
  logic [2:0] pack_count;
  logic [6:0] pack;
  logic       pack_frame;
  logic       frame_bit;

  assign send_addr = tb_base + {2'b00, send_index};
  assign send_bit  = decoded[send_index];
  assign frame_bit = sending && frame_pending && (frame_addr == send_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending          <= 1'b0;
      send_index       <= 6'd0;
      aligned          <= 1'b0;
      pack_count       <= 3'd0;
      pack_frame       <= 1'b0;
      byte_valid       <= 1'b0;
      byte_frame_start <= 1'b0;
      frame_pending    <= 1'b0;
      frame_addr       <= 8'd0;
    end else begin
      if (last_delay[1]) begin
        sending    <= 1'b1;
        send_index <= 6'd0;
      end else if (sending) begin
        sending    <= (send_index != 6'd63);
        send_index <= send_index + 6'd1;
      end

      if (frame_bit) begin
        aligned    <= 1'b1;
        pack_count <= 3'd1;
        pack_frame <= 1'b1;
      end else if (sending && aligned) begin
        pack_count <= pack_count + 3'd1;
        if (pack_count == 3'd0) begin
          pack_frame <= 1'b0;
        end
      end

      byte_valid       <= sending && (aligned || frame_bit) && (pack_count == 3'd7);
      byte_frame_start <= sending && aligned && (pack_count == 3'd7) && pack_frame;

      if (accept && vit_frame_start) begin
        frame_pending <= 1'b1;
        frame_addr    <= step_addr;
      end else if (frame_bit) begin
        frame_pending <= 1'b0;
      end

      // Drop the byte alignment while the decoders are stopped, so that no
      // byte leaves before the next start's first frame bit, as after a reset
      if (!decoding) begin
        aligned       <= 1'b0;
        pack_count    <= 3'd0;
        frame_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      pack <= {pack[5:0], send_bit};
    end
    if (sending && (pack_count == 3'd7)) begin
      byte_data <= {pack, send_bit};
    end
  end

  // Survivor memory and its BIST collar
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_wmask;

  sram_1p_256x64 vit_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (write_now || tb_issue),
    .we         (write_now),
    .addr       (write_now ? write_addr : tb_addr),
    .wdata      (survivor_word),
    .wmask      ({64{1'b1}}),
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
    .DATA_BITS (64),
    .TWO_PORT  (0)
  ) u_vit_ram_bist (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_vit_ram),
    .done        (bist_done_vit_ram),
    .fail        (bist_fail_vit_ram),
    .ram_req     (bist_req),
    .ram_we      (bist_we),
    .ram_addr    (bist_addr),
    .ram_wdata   (bist_wdata),
    .ram_wmask   (bist_wmask),
    .ram_rdata   (ram_rdata),
    .ram_b_req   (),
    .ram_b_addr  (),
    .ram_b_rdata ({64{1'b0}})
  );

endmodule
