// March C- collar for one SRAM

module mbist_collar #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 32,
  parameter int TWO_PORT  = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,

  input  logic                 start,
  output logic                 done,
  output logic                 fail,

  output logic                 ram_req,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [DATA_BITS-1:0] ram_wdata,
  output logic [DATA_BITS-1:0] ram_wmask,
  input  logic [DATA_BITS-1:0] ram_rdata,

  output logic                 ram_b_req,
  output logic [ADDR_BITS-1:0] ram_b_addr,
  input  logic [DATA_BITS-1:0] ram_b_rdata
);

  // March elements, in order:
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
  // A pass runs all six over the array. Pass bit 0 selects the checkerboard
  // background and pass bit 1 reads through port B.
  localparam int LAST_PASS = (TWO_PORT != 0) ? 3 : 1;

  logic                 running;
  logic [2:0]           element;
  logic                 phase;
  logic [1:0]           pass;
  logic [ADDR_BITS-1:0] count;
  logic [ADDR_BITS-1:0] address;
  logic                 collar_clk;
  logic [1:0]           check;
  logic [1:0]           finish;

  logic                 has_read;
  logic                 has_write;
  logic                 is_read;
  logic                 step;
  logic                 read_invert;
  logic                 write_invert;
  logic                 down;
  logic                 at_end;
  logic                 last_element;
  logic                 last_pass;
  logic                 checkerboard;
  logic                 invert;
  logic                 even_value;
  logic                 odd_value;

  // Decode the current element
  assign has_read     = (element != 3'd0);
  assign has_write    = (element != 3'd5);
  assign is_read      = has_read && !phase;
  assign step         = phase || !has_read || !has_write;
  assign read_invert  = (element == 3'd2) || (element == 3'd4);
  assign write_invert = (element == 3'd1) || (element == 3'd3);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign at_end       = (count == '1);
  assign last_element = (element == 3'd5);
  assign last_pass    = (pass == 2'(LAST_PASS));

  // Count up and walk down by inverting the count
  assign address = count ^ {ADDR_BITS{down}};

  // Form the background of this address
  assign checkerboard = pass[0];
  assign invert       = is_read ? read_invert : write_invert;
  assign even_value   = invert ^ (checkerboard && address[0]);
  assign odd_value    = invert ^ (checkerboard && !address[0]);

  // Gate the collar's clock outside a test
  // The gate stays open two cycles after the last step, so that the last
  // compares and done are taken.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || running || (check != 2'b00) || (finish != 2'b00)),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  // Step through elements, addresses and passes
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      pass    <= 2'd0;
      count   <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      pass    <= 2'd0;
      count   <= '0;
    end else if (running) begin
      phase <= has_read && has_write && !phase;
      if (step) begin
        count <= count + 1'b1;
        if (at_end) begin
          if (!last_element) begin
            element <= element + 3'd1;
          end else if (!last_pass) begin
            element <= 3'd0;
            pass    <= pass + 2'd1;
          end else begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Drive the macro
  assign ram_req    = running && !(is_read && pass[1]);
  assign ram_we     = running && !is_read;
  assign ram_addr   = address;
  assign ram_wmask  = '1;
  assign ram_b_req  = running && is_read && pass[1];
  assign ram_b_addr = address;

  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_wdata
    assign ram_wdata[bit_index] = (bit_index % 2 == 0) ? even_value : odd_value;
  end

  // Carry each read's expected data to its compare, two cycles later
  logic [1:0] port_b;
  logic [1:0] expected_even;
  logic [1:0] expected_odd;
  logic       last_step;

  assign last_step = running && step && at_end && last_element && last_pass;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check  <= 2'b00;
      finish <= 2'b00;
    end else if (start) begin
      check  <= 2'b00;
      finish <= 2'b00;
    end else begin
      check  <= {check[0], running && is_read};
      finish <= {finish[0], last_step};
    end
  end

  always_ff @(posedge collar_clk) begin
    port_b        <= {port_b[0], pass[1]};
    expected_even <= {expected_even[0], even_value};
    expected_odd  <= {expected_odd[0], odd_value};
  end

  // Compare the registered read word
  logic [DATA_BITS-1:0] read_word;
  logic [DATA_BITS-1:0] expected;
  logic                 mismatch;

  assign read_word = port_b[1] ? ram_b_rdata : ram_rdata;

  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_expected
    assign expected[bit_index] = (bit_index % 2 == 0) ? expected_even[1] : expected_odd[1];
  end

  assign mismatch = |(read_word ^ expected);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check[1] && mismatch) begin
        fail <= 1'b1;
      end
      if (finish[1]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
