// Bit deinterleaver and depuncturer

module demap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] layer_active,
  input  logic       layer_active_valid,

  input  logic       tdi_cell_valid,
  output logic       tdi_cell_ready,
  input  logic [7:0] tdi_cell,
  input  logic       tdi_cell_first,
  input  logic [7:0] tdi_cell_tag,
  input  logic       tdi_cell_locked,

  output logic       vit_valid,
  input  logic       vit_ready,
  output logic [3:0] vit_soft0,
  output logic [3:0] vit_soft1,
  output logic [1:0] vit_erase,
  output logic       vit_frame_start,

  output logic       decoding
);

  localparam logic [1:0] MOD_QPSK  = 2'd1;
  localparam logic [1:0] MOD_16QAM = 2'd2;

  logic       live;
  logic       take;
  logic       frame_cell;
  logic       lead_cell;
  logic       supported;
  logic       start_cell;
  logic       running;
  logic       qam;
  logic       cell_qam;
  logic [2:0] rate;
  logic       restart;
  logic       stopped;

  // Decode the frame start and the layer
  assign frame_cell = tdi_cell_first && (tdi_cell_tag == 8'd0);
  assign lead_cell  = tdi_cell_first && (tdi_cell_tag == 8'd203);
  assign supported  = layer_active_valid
                   && ((layer_active[1:0] == MOD_QPSK) || (layer_active[1:0] == MOD_16QAM))
                   && (layer_active[4:2] <= 3'd4);

  // Start a symbol ahead of the frame when possible, so that the previous
  // frame's last symbol runs the Viterbi decoder in before the frame starts.
  // After a frame with an unsupported layer, the time deinterleaver still holds
  // cells of the frame before it, so start only at a frame's first cell.
  assign start_cell = (frame_cell || (lead_cell && !stopped)) && !running && tdi_cell_locked && supported;
  assign restart    = start_cell || (frame_cell && running);

  // Refuse cells until the first cycle out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // Follow the layer while idle, so that the lines hold the previous cells.
  // A frame's first cell already takes the new modulation.
  assign cell_qam = (frame_cell || !running) ? (layer_active[1:0] == MOD_16QAM) : qam;

  // Stop as soon as the estimator takes an unsupported layer at a frame start,
  // since that frame sends no cells to end the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (running && !layer_active_valid) begin
      stopped <= 1'b1;
    end else if (take && frame_cell) begin
      stopped <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      qam     <= 1'b0;
      rate    <= 3'd0;
    end else if (running && !layer_active_valid) begin
      running <= 1'b0;
    end else if (take) begin
      qam <= cell_qam;
      if (restart) begin
        rate <= layer_active[4:2];
      end
      if (start_cell) begin
        running <= 1'b1;
      end else if (frame_cell) begin
        running <= tdi_cell_locked && supported;
      end
    end
  end

  assign decoding = running;

  // Delay b0 by 120 cells and each later bit by less, down to none for the
  // last bit, shifting once per cell taken
  logic       lines_clk;
  logic [1:0] y_tail_in;

  // Keep the names of the lines on their flip-flops. Without keep, synthesis
  // names the last x stage after its alias in cell_soft.
  (* keep *) logic [119:0][1:0] line_x;
  (* keep *) logic [119:0][1:0] line_y;

  clock_gate u_lines_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (lines_clk)
  );

  assign y_tail_in = cell_qam ? tdi_cell[3:2] : line_y[79];

  // Shift the packed lines by slices. Unpacked arrays would be mapped as
  // memories of merged words, and the flip-flops would lose their names.
  always_ff @(posedge lines_clk) begin
    line_x[0]      <= tdi_cell[7:6];
    line_x[119:1]  <= line_x[118:0];
    line_y[0]      <= tdi_cell[5:4];
    line_y[79:1]   <= line_y[78:0];
    line_y[80]     <= y_tail_in;
    line_y[119:81] <= line_y[118:80];
  end

  // Form the deinterleaved soft bits of the cell, 2-bit fields widened
  logic [3:0] cell_soft [4];

  function automatic logic [3:0] widen(input logic [1:0] value);
    widen = {value, 2'b10};
  endfunction

  always_comb begin
    if (cell_qam) begin
      cell_soft[0] = widen(line_x[119]);
      cell_soft[1] = widen(line_y[79]);
      cell_soft[2] = widen(line_y[119]);
      cell_soft[3] = widen(tdi_cell[1:0]);
    end else begin
      cell_soft[0] = {line_x[119], line_y[119]};
      cell_soft[1] = tdi_cell[3:0];
      cell_soft[2] = 4'd0;
      cell_soft[3] = 4'd0;
    end
  end

  // Decode the puncturing phase, where phase 0 carries X and Y and later ones either
  logic [2:0] phase;
  logic [2:0] last_phase;
  logic       need_two;
  logic       x_only;

  always_comb begin
    case (rate)
      3'd1:    last_phase = 3'd1;
      3'd2:    last_phase = 3'd2;
      3'd3:    last_phase = 3'd4;
      3'd4:    last_phase = 3'd6;
      default: last_phase = 3'd0;
    endcase
    case (rate)
      3'd2:    x_only = (phase == 3'd2);
      3'd3:    x_only = (phase == 3'd2) || (phase == 3'd4);
      3'd4:    x_only = (phase == 3'd4) || (phase == 3'd6);
      default: x_only = 1'b0;
    endcase
  end

  assign need_two = (phase == 3'd0);

  // Soft bit queue between cells and pairs, packed like the lines
  logic [4:0][3:0] queue;
  logic [2:0]      count;
  logic            enough;
  logic            emit;
  logic            load;
  logic            mark;
  logic [2:0]      cell_width;

  assign enough     = need_two ? (count >= 3'd2) : (count >= 3'd1);
  assign emit       = running && enough && (!vit_valid || vit_ready);
  assign cell_width = cell_qam ? 3'd4 : 3'd2;

  // Take a cell while idle or when the queue runs short
  assign tdi_cell_ready = live && (!running || !enough);
  assign take = tdi_cell_valid && tdi_cell_ready;
  assign load = take && (running || start_cell);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      phase <= 3'd0;
      mark  <= 1'b0;
    end else if (load) begin
      count <= (restart ? 3'd0 : count) + cell_width;
      if (restart) begin
        phase <= 3'd0;
        mark  <= frame_cell;
      end
    end else if (emit) begin
      count <= count - (need_two ? 3'd2 : 3'd1);
      phase <= (phase == last_phase) ? 3'd0 : phase + 3'd1;
      mark  <= 1'b0;
    end else if (!running) begin
      count <= 3'd0;
      mark  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        if (restart) begin
          queue[i] <= cell_soft[i];
        end else if (3'(i) >= count) begin
          queue[i] <= cell_soft[2'(3'(i) - count)];
        end
      end
      if (!restart && (count == 3'd1) && cell_qam) begin
        queue[4] <= cell_soft[3];
      end
    end else if (emit) begin
      for (int i = 0; i < 3; i++) begin
        queue[i] <= need_two ? queue[i+2] : queue[i+1];
      end
      queue[3] <= queue[4];
    end
  end

  // Hold the pair until the Viterbi decoder takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vit_valid       <= 1'b0;
      vit_frame_start <= 1'b0;
      vit_erase       <= 2'b00;
    end else if (emit) begin
      vit_valid       <= 1'b1;
      vit_frame_start <= mark;
      vit_erase       <= need_two ? 2'b00 : (x_only ? 2'b10 : 2'b01);
    end else if (vit_ready || !running) begin
      vit_valid       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      vit_soft0 <= (need_two || x_only) ? queue[0] : 4'd0;
      vit_soft1 <= need_two ? queue[1] : (x_only ? 4'd0 : queue[0]);
    end
  end

endmodule
