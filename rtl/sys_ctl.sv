// System control, resets and SPI crossings

module sys_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        adc_clk_pin,
  input  logic        spi_sclk_pin,
  input  logic        spi_cs_n,
  output logic        adc_clk,
  output logic        spi_sclk,

  output logic        rst_sys_n,
  output logic        rst_core_n,
  output logic        rst_adc_n,
  output logic        rst_sample_n,
  output logic        rst_frame_n,

  input  logic        write_flag,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        read_flag,
  input  logic [6:0]  read_addr,
  output logic        read_ack_flag,
  output logic        read_refused,
  output logic [15:0] read_data,

  output logic        reg_write,
  input  logic [15:0] core_rdata,

  output logic        bist_select,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_all_pass,
  input  logic [13:0] bist_pass,
  input  logic [13:0] bist_fail
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_VERSION      = 7'h01;
  localparam logic [6:0] ADDR_CONTROL      = 7'h02;
  localparam logic [6:0] ADDR_ACCESS       = 7'h03;
  localparam logic [6:0] ADDR_BIST_CONTROL = 7'h04;
  localparam logic [6:0] ADDR_BIST_STATUS  = 7'h05;
  localparam logic [6:0] ADDR_BIST_PASS    = 7'h06;
  localparam logic [6:0] ADDR_BIST_FAIL    = 7'h07;

  // Select clk at the roots of the sample and SPI clocks in test mode
  clock_mux u_adc_clk_mux (
    .clk0    (adc_clk_pin),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk)
  );

  clock_mux u_spi_sclk_mux (
    .clk0    (spi_sclk_pin),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sclk)
  );

  // Synchronize the resets
  // In test mode every reset comes straight from rst_n, so that scan data
  // never resets a register.
  logic core_reset;
  logic sample_reset;
  logic bist_select_bit;
  logic sys_sync_n;
  logic core_sync_n;
  logic adc_sync_n;
  logic sample_sync_n;
  logic core_request_n;
  logic sample_request_n;

  // Ignore the reset bits in test mode, where they hold scan data
  assign core_request_n   = rst_n && (test_mode || (!core_reset && !bist_select));
  assign sample_request_n = rst_n && (test_mode || !sample_reset);

  reset_sync u_sys_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_out_n (sys_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_request_n),
    .rst_out_n (core_sync_n)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk),
    .rst_n     (rst_n),
    .rst_out_n (adc_sync_n)
  );

  reset_sync u_sample_reset (
    .clk       (adc_clk),
    .rst_n     (sample_request_n),
    .rst_out_n (sample_sync_n)
  );

  assign rst_sys_n    = test_mode ? rst_n : sys_sync_n;
  assign rst_core_n   = test_mode ? rst_n : core_sync_n;
  assign rst_adc_n    = test_mode ? rst_n : adc_sync_n;
  assign rst_sample_n = test_mode ? rst_n : sample_sync_n;

  // Hold a frame under rst_n in reset until spi_cs_n rises
  // rst_n low inside a frame sets the flag at once, and only clk clears it,
  // after spi_cs_n is seen high, so the frame reset is released by the fall
  // of spi_cs_n alone and never by rst_n. The set also clears the
  // synchronizer, which may still show spi_cs_n high from before its fall.
  // The synchronizer runs while spi_cs_n is high, so the flag is clear by
  // the end of rst_n whenever spi_cs_n was high.
  logic deselected;
  logic frame_lost_set_n;
  logic frame_lost;

  assign frame_lost_set_n = rst_n || (spi_cs_n && !test_mode);

  sync_bit u_select_sync (
    .clk   (clk),
    .rst_n (frame_lost_set_n),
    .d     (spi_cs_n),
    .q     (deselected)
  );

  always_ff @(posedge clk or negedge frame_lost_set_n) begin
    if (!frame_lost_set_n) begin
      frame_lost <= 1'b1;
    end else if (deselected) begin
      frame_lost <= 1'b0;
    end
  end

  assign rst_frame_n = test_mode ? rst_n : (!spi_cs_n && !frame_lost);

  // Gate the BIST select after its register
  // A kit cell of its own gives the constraints a fixed pin for the case
  // analysis of each mode, and test_mode holds it at 0 for scan.
  sg13g2_nor2b_1 u_bist_select_gate (
    .A   (test_mode),
    .B_N (bist_select_bit),
    .Y   (bist_select)
  );

  // Bring the SPI flags to clk
  logic write_sync;
  logic write_seen;
  logic write_event;
  logic read_sync;
  logic read_seen;
  logic read_event;

  sync_bit u_write_sync (
    .clk   (clk),
    .rst_n (rst_sys_n),
    .d     (write_flag),
    .q     (write_sync)
  );

  sync_bit u_read_sync (
    .clk   (clk),
    .rst_n (rst_sys_n),
    .d     (read_flag),
    .q     (read_sync)
  );

  always_ff @(posedge clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      write_seen <= 1'b0;
      read_seen  <= 1'b0;
    end else begin
      write_seen <= write_sync;
      read_seen  <= read_sync;
    end
  end

  assign write_event = write_sync != write_seen;
  assign read_event  = read_sync != read_seen;

  // Refuse core registers while the core is in reset
  logic write_core;
  logic write_refused;
  logic read_core;
  logic refused;

  assign write_core    = write_addr[6:4] != 3'd0;
  assign write_refused = write_event && write_core && !rst_core_n;
  assign read_core     = read_addr[6:4] != 3'd0;
  assign refused       = read_core && !rst_core_n;
  assign reg_write     = write_event && write_core && rst_core_n;

  // Write the system registers
  logic       last_refused;
  logic [7:0] refused_count;
  logic       write_system;
  logic       refusal;

  assign write_system = write_event && !write_core;
  assign refusal      = write_refused || (read_event && refused);
  assign bist_start   = write_system && (write_addr == ADDR_BIST_CONTROL) && write_data[0];

  always_ff @(posedge clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      core_reset      <= 1'b0;
      sample_reset    <= 1'b0;
      bist_select_bit <= 1'b0;
      last_refused    <= 1'b0;
      refused_count   <= '0;
    end else begin
      if (write_system && write_addr == ADDR_CONTROL) begin
        core_reset      <= write_data[0];
        sample_reset    <= write_data[1];
        bist_select_bit <= write_data[2];
      end

      // Clear the access status, ahead of a refusal in the same cycle
      if (write_system && write_addr == ADDR_ACCESS) begin
        last_refused  <= 1'b0;
        refused_count <= '0;
      end else if (refusal) begin
        last_refused <= 1'b1;
        if (refused_count != 8'hFF) begin
          refused_count <= refused_count + 8'd1;
        end
      end
    end
  end

  // Read the system registers
  logic [15:0] system_rdata;

  always_comb begin
    case (read_addr)
      ADDR_ID:          system_rdata = 16'h4D4B;
      ADDR_VERSION:     system_rdata = 16'h0100;
      ADDR_CONTROL:     system_rdata = {13'd0, bist_select_bit, sample_reset, core_reset};
      ADDR_ACCESS:      system_rdata = {refused_count, 7'd0, last_refused};
      ADDR_BIST_STATUS: system_rdata = {13'd0, bist_all_pass, bist_done, bist_running};
      ADDR_BIST_PASS:   system_rdata = {2'd0, bist_pass};
      ADDR_BIST_FAIL:   system_rdata = {2'd0, bist_fail};
      default:          system_rdata = '0;
    endcase
  end

  // Load the read holding register and acknowledge
  always_ff @(posedge clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      read_ack_flag <= 1'b0;
      read_refused  <= 1'b0;
      read_data     <= '0;
    end else if (read_event) begin
      read_ack_flag <= !read_ack_flag;
      read_refused  <= refused;
      if (refused) begin
        read_data <= '0;
      end else if (read_core) begin
        read_data <= core_rdata;
      end else begin
        read_data <= system_rdata;
      end
    end
  end

endmodule
