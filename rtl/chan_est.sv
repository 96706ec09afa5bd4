// Channel estimator

module chan_est #(
  parameter int CMAC_COUNT = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sys_n,
  input  logic        scan_en,

  input  logic        fft_out_valid,
  input  logic [8:0]  fft_out_bin,
  input  logic [15:0] fft_out_re,
  input  logic [15:0] fft_out_im,
  input  logic        fft_done,

  input  logic        fe_sym_end,
  input  logic [1:0]  fe_slip,
  input  logic        timing_lock,

  input  logic        sym_tag_valid,
  input  logic [7:0]  sym_tag,
  input  logic        sym_tag_locked,

  input  logic [7:0]  layer_active,
  input  logic        layer_active_valid,
  output logic [7:0]  frame_layer,
  output logic        frame_layer_valid,

  output logic        cell_valid,
  output logic [8:0]  cell_carrier,
  output logic [7:0]  cell_data,
  output logic        cell_last,
  output logic [7:0]  cell_tag,
  output logic        cell_locked,
  output logic        chan_est_busy,

  input  logic        bist_select,
  input  logic        bist_start_cs_ram0,
  output logic        bist_done_cs_ram0,
  output logic        bist_fail_cs_ram0,
  input  logic        bist_start_cs_ram1,
  output logic        bist_done_cs_ram1,
  output logic        bist_fail_cs_ram1,
  input  logic        bist_start_ce_ram0,
  output logic        bist_done_ce_ram0,
  output logic        bist_fail_ce_ram0,
  input  logic        bist_start_ce_ram1,
  output logic        bist_done_ce_ram1,
  output logic        bist_fail_ce_ram1
);

  localparam logic [8:0] CarrierOffset = 9'd216;
  localparam logic [8:0] LastCarrier   = 9'd432;
  localparam logic [4:0] TagWait       = 5'd20;
  localparam logic [2:0] DrainCycles   = 3'd4;

  typedef enum logic [2:0] {
    Idle,
    Store,
    Wait,
    Time,
    First,
    Second,
    Drain
  } chan_state_t;

  chan_state_t state;
  logic        datapath_clk;

  // Gate the datapath clock outside the burst
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fft_out_valid || fe_sym_end || (state != Idle)),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  assign chan_est_busy = (state != Idle);

  // Slot bases in the carrier store: four symbols of 433 words, then the history
  function automatic logic [10:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: slot_base = 11'd0;
      2'd1: slot_base = 11'd433;
      2'd2: slot_base = 11'd866;
      default: slot_base = 11'd1299;
    endcase
  endfunction

  // Register the FFT output, then place carrier c of bin (c - 216) mod 512
  logic        in_valid;
  logic [8:0]  in_bin;
  logic [31:0] in_value;
  logic        write_valid;
  logic [10:0] write_addr;
  logic [31:0] write_value;
  logic [1:0]  write_slot;
  logic [8:0]  in_carrier;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      in_valid    <= fft_out_valid;
      write_valid <= in_valid && (in_carrier <= LastCarrier);
    end
  end

  assign in_carrier = in_bin + CarrierOffset;

  always_ff @(posedge datapath_clk) begin
    in_bin      <= fft_out_bin;
    in_value    <= {fft_out_re, fft_out_im};
    write_addr  <= slot_base(write_slot) + {2'b00, in_carrier};
    write_value <= in_value;
  end

  // Sequence the burst
  logic       time_done;
  logic       pass_done;
  logic [4:0] wait_count;
  logic [2:0] drain_count;
  logic       tag_seen;
  logic [7:0] slot_tag [4];
  logic [3:0] slot_locked;
  logic [3:0] slot_tagged;
  logic       layer_usable;
  logic       layer_take;
  logic [7:0] symbol_layer;
  logic       demodulate;
  logic [1:0] symbol_slot;
  logic       qam16;
  logic       time_start;
  logic       first_start;
  logic       second_start;

  assign symbol_slot  = write_slot + 2'd1;
  assign layer_usable = layer_active_valid && ((layer_active[1:0] == 2'd1) || (layer_active[1:0] == 2'd2));

  // Take the layer at a frame's first symbol only, so that every unit works
  // on a frame with one layer. Before frame sync, and while no usable layer
  // is held, take it at every symbol.
  assign layer_take   = !slot_locked[symbol_slot] || (slot_tag[symbol_slot] == 8'd0) || !frame_layer_valid;
  assign symbol_layer = layer_take ? layer_active : frame_layer;
  assign demodulate   = (&slot_tagged) && (layer_usable || !layer_take);
  assign time_start   = (state == Wait) && (tag_seen || (wait_count == TagWait)) && demodulate;
  assign first_start  = (state == Time) && time_done;
  assign second_start = (state == First) && pass_done;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= Idle;
      write_slot  <= 2'd0;
      wait_count  <= 5'd0;
      drain_count <= 3'd0;
      tag_seen    <= 1'b0;
      slot_tagged <= 4'b0000;
      slot_locked <= 4'b0000;
      qam16       <= 1'b0;
      cell_tag    <= 8'd0;
      cell_locked <= 1'b0;
      frame_layer       <= 8'd0;
      frame_layer_valid <= 1'b0;
    end else begin
      if ((state == Store) || (state == Wait)) begin
        if (sym_tag_valid) begin
          slot_locked[write_slot] <= sym_tag_locked;
          slot_tagged[write_slot] <= 1'b1;
          tag_seen                <= 1'b1;
        end
      end

      case (state)
        Idle: begin
          if (fft_out_valid) begin
            state                   <= Store;
            tag_seen                <= 1'b0;
            slot_tagged[write_slot] <= 1'b0;
          end
        end
        Store: begin
          wait_count <= 5'd0;
          if (fft_done) begin
            state <= Wait;
          end
        end
        Wait: begin
          wait_count <= wait_count + 5'd1;
          if (tag_seen || (wait_count == TagWait)) begin
            if (layer_take) begin
              frame_layer       <= layer_active;
              frame_layer_valid <= layer_usable;
            end
            if (demodulate) begin
              state       <= Time;
              qam16       <= (symbol_layer[1:0] == 2'd2);
              cell_tag    <= slot_tag[symbol_slot];
              cell_locked <= slot_locked[symbol_slot];
            end else begin
              state      <= Idle;
              write_slot <= write_slot + 2'd1;
            end
          end
        end
        Time: begin
          if (time_done) begin
            state <= First;
          end
        end
        First: begin
          if (pass_done) begin
            state <= Second;
          end
        end
        Second: begin
          drain_count <= 3'd0;
          if (pass_done) begin
            state <= Drain;
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DrainCycles) begin
            state      <= Idle;
            write_slot <= write_slot + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (((state == Store) || (state == Wait)) && sym_tag_valid) begin
      slot_tag[write_slot] <= sym_tag;
    end
  end

  // Count the window moves after timing lock
  // The count wraps at 512 samples, which is exact because a move of 512
  // samples turns every carrier by whole turns. Moves before timing lock are
  // not counted, since fe_slip then gives only their direction.
  logic [8:0]      window_position;
  logic [3:0][8:0] slot_window;
  logic [3:0][8:0] history_window;
  logic [3:0][8:0] window_delta;
  logic [3:0][8:0] history_delta;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_position <= 9'd0;
      slot_window     <= '0;
      history_window  <= '0;
    end else begin
      if (fe_sym_end && timing_lock) begin
        window_position <= window_position + 9'($signed(fe_slip));
      end
      if ((state == Idle) && fft_out_valid) begin
        slot_window[write_slot] <= window_position;
      end
      if (time_start) begin
        history_window[slot_tag[symbol_slot][1:0]] <= slot_window[symbol_slot];
      end
    end
  end

  // Refer the other symbols' windows to the demodulated symbol's own
  for (genvar distance = 0; distance < 4; distance++) begin : g_window_delta
    assign window_delta[distance]  = slot_window[symbol_slot + 2'(distance)] - slot_window[symbol_slot];
    assign history_delta[distance] = history_window[distance] - slot_window[symbol_slot];
  end

  // Time interpolation
  logic [3:0][10:0] pilot_base;
  logic             time_a_req;
  logic             time_a_we;
  logic [10:0]      time_a_addr;
  logic [31:0]      time_a_wdata;
  logic             time_b_req;
  logic [10:0]      time_b_addr;
  logic             time_est_req;
  logic [8:0]       time_est_addr;
  logic [31:0]      time_est_wdata;
  logic [31:0]      store_a_rdata;
  logic [31:0]      store_b_rdata;

  for (genvar distance = 0; distance < 4; distance++) begin : g_pilot_base
    assign pilot_base[distance] = slot_base(symbol_slot + 2'(distance));
  end

  ce_time_interp u_time_interp (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start          (time_start),
    .symbol_class   (slot_tag[symbol_slot][1:0]),
    .symbol_base    (pilot_base),
    .window_delta   (window_delta),
    .history_delta  (history_delta),
    .done           (time_done),
    .store_a_req    (time_a_req),
    .store_a_we     (time_a_we),
    .store_a_addr   (time_a_addr),
    .store_a_wdata  (time_a_wdata),
    .store_a_rdata  (store_a_rdata),
    .store_b_req    (time_b_req),
    .store_b_addr   (time_b_addr),
    .store_b_rdata  (store_b_rdata),
    .estimate_req   (time_est_req),
    .estimate_addr  (time_est_addr),
    .estimate_wdata (time_est_wdata)
  );

  // Frequency passes
  logic               second_pass;
  logic               pass_rd_req;
  logic [8:0]         pass_rd_addr;
  logic [31:0]        pass_rd_data;
  logic               pass_wr_req;
  logic [8:0]         pass_wr_addr;
  logic [31:0]        pass_wr_data;
  logic               pass_store_req;
  logic [10:0]        pass_store_addr;
  logic               measure_valid;
  logic               measure_data;
  logic signed [22:0] product_re;
  logic signed [22:0] product_im;
  logic [22:0]        energy;
  logic [31:0]        estimate0_rdata;
  logic [31:0]        estimate1_rdata;

  assign second_pass  = (state == Second);
  assign pass_rd_data = second_pass ? estimate1_rdata : estimate0_rdata;

  ce_freq_pass #(.CMAC_COUNT(CMAC_COUNT)) u_freq_pass (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (first_start || second_start),
    .second_pass      (second_pass),
    .qam16            (qam16),
    .symbol_class     (slot_tag[symbol_slot][1:0]),
    .symbol_base      (pilot_base[0]),
    .done             (pass_done),
    .estimate_rd_req  (pass_rd_req),
    .estimate_rd_addr (pass_rd_addr),
    .estimate_rd_data (pass_rd_data),
    .estimate_wr_req  (pass_wr_req),
    .estimate_wr_addr (pass_wr_addr),
    .estimate_wr_data (pass_wr_data),
    .store_req        (pass_store_req),
    .store_addr       (pass_store_addr),
    .store_rdata      (store_b_rdata),
    .measure_valid    (measure_valid),
    .measure_data     (measure_data),
    .product_re       (product_re),
    .product_im       (product_im),
    .energy           (energy)
  );

  // Soft cells
  ce_cell u_cell (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .qam16             (qam16),
    .first_pass_start  (first_start),
    .second_pass_start (second_start),
    .second_pass       (second_pass),
    .measure_valid     (measure_valid),
    .measure_data      (measure_data),
    .product_re        (product_re),
    .product_im        (product_im),
    .energy            (energy),
    .cell_valid        (cell_valid),
    .cell_carrier      (cell_carrier),
    .cell_data         (cell_data),
    .cell_last         (cell_last)
  );

  // Carrier store ports: FFT writes and history on port A, reads on port B
  logic        store_a_req;
  logic        store_a_we;
  logic [10:0] store_a_addr;
  logic [31:0] store_a_wdata;
  logic        store_b_req;
  logic [10:0] store_b_addr;
  logic [1:0]  store_a_high;
  logic [1:0]  store_b_high;

  assign store_a_req   = (state == Time) ? time_a_req : write_valid;
  assign store_a_we    = (state == Time) ? time_a_we : 1'b1;
  assign store_a_addr  = (state == Time) ? time_a_addr : write_addr;
  assign store_a_wdata = (state == Time) ? time_a_wdata : write_value;
  assign store_b_req   = (state == Time) ? time_b_req : pass_store_req;
  assign store_b_addr  = (state == Time) ? time_b_addr : pass_store_addr;

  // Follow the macro select to its read data
  always_ff @(posedge datapath_clk) begin
    store_a_high <= {store_a_high[0], store_a_addr[10]};
    store_b_high <= {store_b_high[0], store_b_addr[10]};
  end

  logic [31:0] cs0_a_rdata;
  logic [31:0] cs0_b_rdata;
  logic [31:0] cs1_a_rdata;
  logic [31:0] cs1_b_rdata;

  assign store_a_rdata = store_a_high[1] ? cs1_a_rdata : cs0_a_rdata;
  assign store_b_rdata = store_b_high[1] ? cs1_b_rdata : cs0_b_rdata;

  // Channel-estimate buffers: 0 from time interpolation to pass 1, 1 from pass 1 to pass 2
  logic        estimate0_req;
  logic        estimate0_we;
  logic [8:0]  estimate0_addr;
  logic        estimate1_req;
  logic        estimate1_we;
  logic [8:0]  estimate1_addr;

  assign estimate0_req  = (state == Time) ? time_est_req : ((state == First) && pass_rd_req);
  assign estimate0_we   = (state == Time);
  assign estimate0_addr = (state == Time) ? time_est_addr : pass_rd_addr;
  assign estimate1_req  = second_pass ? pass_rd_req : ((state == First) && pass_wr_req);
  assign estimate1_we   = !second_pass;
  assign estimate1_addr = second_pass ? pass_rd_addr : pass_wr_addr;

  // Macros and their BIST collars
  logic        cs0_bist_req;
  logic        cs0_bist_we;
  logic [9:0]  cs0_bist_addr;
  logic [31:0] cs0_bist_wdata;
  logic [31:0] cs0_bist_wmask;
  logic        cs0_bist_b_req;
  logic [9:0]  cs0_bist_b_addr;

  sram_2p_1024x32 cs_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_req        (store_a_req && !store_a_addr[10]),
    .a_we         (store_a_we),
    .a_addr       (store_a_addr[9:0]),
    .a_wdata      (store_a_wdata),
    .a_wmask      ('1),
    .a_rdata      (cs0_a_rdata),
    .b_req        (store_b_req && !store_b_addr[10]),
    .b_we         (1'b0),
    .b_addr       (store_b_addr[9:0]),
    .b_wdata      ('0),
    .b_wmask      ('0),
    .b_rdata      (cs0_b_rdata),
    .bist_en      (bist_select),
    .bist_a_req   (cs0_bist_req),
    .bist_a_we    (cs0_bist_we),
    .bist_a_addr  (cs0_bist_addr),
    .bist_a_wdata (cs0_bist_wdata),
    .bist_a_wmask (cs0_bist_wmask),
    .bist_b_req   (cs0_bist_b_req),
    .bist_b_we    (1'b0),
    .bist_b_addr  (cs0_bist_b_addr),
    .bist_b_wdata ('0),
    .bist_b_wmask ('0)
  );

  mbist_collar #(.ADDR_BITS(10), .DATA_BITS(32), .TWO_PORT(1)) u_collar_cs_ram0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_cs_ram0),
    .done        (bist_done_cs_ram0),
    .fail        (bist_fail_cs_ram0),
    .ram_req     (cs0_bist_req),
    .ram_we      (cs0_bist_we),
    .ram_addr    (cs0_bist_addr),
    .ram_wdata   (cs0_bist_wdata),
    .ram_wmask   (cs0_bist_wmask),
    .ram_rdata   (cs0_a_rdata),
    .ram_b_req   (cs0_bist_b_req),
    .ram_b_addr  (cs0_bist_b_addr),
    .ram_b_rdata (cs0_b_rdata)
  );

  logic        cs1_bist_req;
  logic        cs1_bist_we;
  logic [9:0]  cs1_bist_addr;
  logic [31:0] cs1_bist_wdata;
  logic [31:0] cs1_bist_wmask;
  logic        cs1_bist_b_req;
  logic [9:0]  cs1_bist_b_addr;

  sram_2p_1024x32 cs_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_req        (store_a_req && store_a_addr[10]),
    .a_we         (store_a_we),
    .a_addr       (store_a_addr[9:0]),
    .a_wdata      (store_a_wdata),
    .a_wmask      ('1),
    .a_rdata      (cs1_a_rdata),
    .b_req        (store_b_req && store_b_addr[10]),
    .b_we         (1'b0),
    .b_addr       (store_b_addr[9:0]),
    .b_wdata      ('0),
    .b_wmask      ('0),
    .b_rdata      (cs1_b_rdata),
    .bist_en      (bist_select),
    .bist_a_req   (cs1_bist_req),
    .bist_a_we    (cs1_bist_we),
    .bist_a_addr  (cs1_bist_addr),
    .bist_a_wdata (cs1_bist_wdata),
    .bist_a_wmask (cs1_bist_wmask),
    .bist_b_req   (cs1_bist_b_req),
    .bist_b_we    (1'b0),
    .bist_b_addr  (cs1_bist_b_addr),
    .bist_b_wdata ('0),
    .bist_b_wmask ('0)
  );

  mbist_collar #(.ADDR_BITS(10), .DATA_BITS(32), .TWO_PORT(1)) u_collar_cs_ram1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_cs_ram1),
    .done        (bist_done_cs_ram1),
    .fail        (bist_fail_cs_ram1),
    .ram_req     (cs1_bist_req),
    .ram_we      (cs1_bist_we),
    .ram_addr    (cs1_bist_addr),
    .ram_wdata   (cs1_bist_wdata),
    .ram_wmask   (cs1_bist_wmask),
    .ram_rdata   (cs1_a_rdata),
    .ram_b_req   (cs1_bist_b_req),
    .ram_b_addr  (cs1_bist_b_addr),
    .ram_b_rdata (cs1_b_rdata)
  );

  logic        ce0_bist_req;
  logic        ce0_bist_we;
  logic [8:0]  ce0_bist_addr;
  logic [31:0] ce0_bist_wdata;
  logic [31:0] ce0_bist_wmask;

  sram_1p_512x32 ce_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (estimate0_req),
    .we         (estimate0_we),
    .addr       (estimate0_addr),
    .wdata      (time_est_wdata),
    .wmask      ('1),
    .rdata      (estimate0_rdata),
    .bist_en    (bist_select),
    .bist_req   (ce0_bist_req),
    .bist_we    (ce0_bist_we),
    .bist_addr  (ce0_bist_addr),
    .bist_wdata (ce0_bist_wdata),
    .bist_wmask (ce0_bist_wmask)
  );

  mbist_collar #(.ADDR_BITS(9), .DATA_BITS(32), .TWO_PORT(0)) u_collar_ce_ram0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_ce_ram0),
    .done        (bist_done_ce_ram0),
    .fail        (bist_fail_ce_ram0),
    .ram_req     (ce0_bist_req),
    .ram_we      (ce0_bist_we),
    .ram_addr    (ce0_bist_addr),
    .ram_wdata   (ce0_bist_wdata),
    .ram_wmask   (ce0_bist_wmask),
    .ram_rdata   (estimate0_rdata),
    .ram_b_req   (),
    .ram_b_addr  (),
    .ram_b_rdata ('0)
  );

  logic        ce1_bist_req;
  logic        ce1_bist_we;
  logic [8:0]  ce1_bist_addr;
  logic [31:0] ce1_bist_wdata;
  logic [31:0] ce1_bist_wmask;

  sram_1p_512x32 ce_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (estimate1_req),
    .we         (estimate1_we),
    .addr       (estimate1_addr),
    .wdata      (pass_wr_data),
    .wmask      ('1),
    .rdata      (estimate1_rdata),
    .bist_en    (bist_select),
    .bist_req   (ce1_bist_req),
    .bist_we    (ce1_bist_we),
    .bist_addr  (ce1_bist_addr),
    .bist_wdata (ce1_bist_wdata),
    .bist_wmask (ce1_bist_wmask)
  );

  mbist_collar #(.ADDR_BITS(9), .DATA_BITS(32), .TWO_PORT(0)) u_collar_ce_ram1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_ce_ram1),
    .done        (bist_done_ce_ram1),
    .fail        (bist_fail_ce_ram1),
    .ram_req     (ce1_bist_req),
    .ram_we      (ce1_bist_we),
    .ram_addr    (ce1_bist_addr),
    .ram_wdata   (ce1_bist_wdata),
    .ram_wmask   (ce1_bist_wmask),
    .ram_rdata   (estimate1_rdata),
    .ram_b_req   (),
    .ram_b_addr  (),
    .ram_b_rdata ('0)
  );

endmodule
