// Memory BIST sequencer

module mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_select,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        all_pass,
  output logic [13:0] pass,
  output logic [13:0] fail,

  output logic [13:0] collar_start,
  input  logic [13:0] collar_done,
  input  logic [13:0] collar_fail
);

  // Group the collars so that at most two 2048x64 macros run at once:
  // tdi_ram0 and 1, tdi_ram2 and 3, tdi_ram4, then the nine smaller macros.
  localparam logic [13:0] GROUP_0 = 14'b00_0000_0000_0011;
  localparam logic [13:0] GROUP_1 = 14'b00_0000_0000_1100;
  localparam logic [13:0] GROUP_2 = 14'b00_0000_0001_0000;
  localparam logic [13:0] GROUP_3 = 14'b11_1111_1110_0000;

  logic [1:0]  group;
  logic [13:0] members;
  logic        group_done;
  logic        launch;

  always_comb begin
    case (group)
      2'd0:    members = GROUP_0;
      2'd1:    members = GROUP_1;
      2'd2:    members = GROUP_2;
      default: members = GROUP_3;
    endcase
  end

  // Ignore the done bits while a start is in flight, because a collar
  // still shows the result of its previous run in that cycle.
  assign group_done = (&(collar_done | ~members)) && !(|collar_start);
  assign launch     = start && bist_select && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      done         <= 1'b0;
      all_pass     <= 1'b0;
      pass         <= '0;
      fail         <= '0;
      group        <= 2'd0;
      collar_start <= '0;
    end else begin
      collar_start <= '0;

      // Start the first group
      if (launch) begin
        running      <= 1'b1;
        done         <= 1'b0;
        all_pass     <= 1'b0;
        pass         <= '0;
        fail         <= '0;
        group        <= 2'd0;
        collar_start <= GROUP_0;
      end

      // Stop when the select falls, and keep the results of the running
      // group's collars that have finished. While a start is in flight they
      // still show their previous run, so nothing is taken then.
      if (running && !bist_select) begin
        running <= 1'b0;
        if (!(|collar_start)) begin
          pass <= pass | (members & collar_done & ~collar_fail);
          fail <= fail | (members & collar_done & collar_fail);
        end
      end

      // Collect a group and start the next
      if (running && bist_select && group_done) begin
        pass  <= pass | (members & ~collar_fail);
        fail  <= fail | (members & collar_fail);
        group <= group + 2'd1;
        if (group == 2'd3) begin
          running  <= 1'b0;
          done     <= 1'b1;
          all_pass <= !(|(fail | (members & collar_fail)));
        end else begin
          collar_start <= (group == 2'd0) ? GROUP_1 : (group == 2'd1) ? GROUP_2 : GROUP_3;
        end
      end
    end
  end

endmodule
