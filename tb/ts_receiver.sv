// Transport stream receiver
`timescale 1ns/1ps
module ts_receiver (
  input logic       clk,
  input logic       ts_clk,
  input logic       ts_valid,
  input logic       ts_sync,
  input logic       ts_err,
  input logic [7:0] ts_data
);
  import minke_tb_pkg::*;

  localparam int PACKET = 188;

  // set by the test
  bit checking = 0;
  bit abort_allowed = 0;

  // packets taken without a compare, and expected packets allowed ts_err
  bit compare = 1;
  int err_first = -1;
  int err_last = -1;
  int flagged = 0;

  // expected stream
  byte unsigned expected[$];
  int expected_packets = 0;

  // receive state
  byte unsigned packet[PACKET];
  int position = -1;
  bit packet_err = 0;
  int received = 0;
  int errored = 0;
  int aborted = 0;
  int matched = 0;
  int skipped = 0;
  int candidates[$];
  realtime last_packet_end = 0;
  realtime first_match_time = 0;
  int first_index = -1;

  // phase check state
  longint cycle = 0;
  longint fall_cycle = -1;
  int ts_clk_falls = 0;

  task automatic load(string path);
    int file;
    int code;
    logic [7:0] value;
    expected.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while (1) begin
      code = $fscanf(file, "%h", value);
      if (code != 1)
        break;
      expected.push_back(value);
    end
    $fclose(file);
    if (expected.size() == 0 || expected.size() % PACKET != 0)
      fail($sformatf("%s holds %0d bytes, not whole packets", path, expected.size()));
    expected_packets = expected.size() / PACKET;
  endtask

  // search the expected list again, as after a reset
  task automatic resync();
    candidates.delete();
    position = -1;
  endtask

  function automatic bit same(int index);
    for (int i = 0; i < PACKET; i++)
      if (expected[index * PACKET + i] != packet[i])
        return 0;
    return 1;
  endfunction

  function automatic string first_difference(int index);
    for (int i = 0; i < PACKET; i++)
      if (expected[index * PACKET + i] != packet[i])
        return $sformatf("byte %0d is 0x%02h, expected 0x%02h", i, packet[i], expected[index * PACKET + i]);
    return "none";
  endfunction

  // compare a whole packet with the expected stream
  task automatic take_packet();
    int next[$];
    received++;
    last_packet_end = $realtime;
    if (packet_err)
      errored++;
    if (!compare)
      return;
    if (candidates.size() == 0) begin
      for (int p = 0; p < expected_packets; p++)
        if (same(p))
          candidates.push_back(p + 1);
      if (candidates.size() == 0) begin
        skipped++;
        if (!packet_err)
          $display("[%0t] ts: packet %0d not in the expected stream (ts_err low)", $time, received);
        return;
      end
      if (packet_err)
        fail($sformatf("ts: packet %0d matches expected packet %0d but has ts_err high", received, candidates[0] - 1));
      matched = 1;
      first_match_time = $realtime;
      first_index = candidates[0] - 1;
      $display("[%0t] ts: packet %0d matches expected packet %0d, %0d skipped before it", $time, received, candidates[0] - 1, skipped);
      return;
    end
    if (packet_err && candidates[0] >= err_first && candidates[0] <= err_last) begin
      foreach (candidates[c])
        candidates[c]++;
      flagged++;
      $display("[%0t] ts: packet %0d (expected packet %0d) has ts_err, allowed", $time, received, candidates[0] - 1);
      return;
    end
    foreach (candidates[c])
      if (candidates[c] < expected_packets && same(candidates[c]))
        next.push_back(candidates[c] + 1);
    if (next.size() == 0) begin
      if (candidates[0] >= expected_packets)
        fail($sformatf("ts: packet %0d received after the last expected packet", received));
      fail($sformatf("ts: packet %0d differs from expected packet %0d, %s (ts_err %0d)",
                     received, candidates[0], first_difference(candidates[0]), packet_err));
    end
    if (packet_err)
      fail($sformatf("ts: packet %0d (expected packet %0d) has ts_err high", received, candidates[0]));
    candidates = next;
    matched++;
    if (matched % 10 == 0)
      $display("[%0t] ts: %0d packets matched in order", $time, matched);
  endtask

  always @(posedge clk)
    cycle++;

  // check ts_clk at clk / 16 with a 50% duty cycle
  always @(negedge ts_clk) begin
    if (checking && fall_cycle >= 0 && cycle - fall_cycle != 16)
      fail($sformatf("ts_clk falls %0d clk cycles after its last fall", cycle - fall_cycle));
    fall_cycle = cycle;
    ts_clk_falls++;
  end

  // outputs move only in the cycle in which ts_clk falls
  always @(ts_valid, ts_sync, ts_err, ts_data)
    if (checking && cycle != fall_cycle)
      fail($sformatf("TS outputs changed at %s, %0d clk cycles after the ts_clk fall",
                     ns($realtime), cycle - fall_cycle));

  // sample on the rising edge
  always @(posedge ts_clk) begin
    if (checking) begin
      if (fall_cycle >= 0 && cycle - fall_cycle != 8)
        fail($sformatf("ts_clk rises %0d clk cycles after its fall", cycle - fall_cycle));
      if ($isunknown({ts_valid, ts_sync, ts_err, ts_data}))
        fail("TS outputs unknown");
      if (ts_sync && !ts_valid)
        fail("ts_sync high while ts_valid is low");
      if (!ts_valid && (ts_err || ts_data != 0))
        fail($sformatf("ts_err %0d ts_data 0x%02h while ts_valid is low", ts_err, ts_data));

      if (ts_valid) begin
        if (ts_sync) begin
          if (position >= 0)
            fail($sformatf("ts_sync after %0d bytes of a packet", position));
          position = 0;
          packet_err = ts_err;
        end
        else if (position < 0)
          fail("ts_valid without a packet start");
        else if (ts_err != packet_err)
          fail($sformatf("ts_err changes at byte %0d of a packet", position));
        packet[position] = ts_data;
        position++;
        if (position == PACKET) begin
          if (!packet_err && packet[0] != 8'h47)
            fail($sformatf("packet starts with 0x%02h", packet[0]));
          take_packet();
          position = -1;
        end
      end
      else if (position >= 0) begin
        if (!abort_allowed)
          fail($sformatf("ts_valid low after %0d bytes of a packet", position));
        aborted++;
        $display("[%0t] ts: packet cut after %0d bytes", $time, position);
        position = -1;
      end
    end
  end

endmodule
