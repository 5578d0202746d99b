// Latency probes on the macro pins and result ports
`timescale 1ns / 1ps

package latency_pkg;

  localparam int STORE_LIMIT = 6;
  localparam int RESULT_LIMIT = 5;

  typedef struct packed {
    longint stamp;
    int     line;
  } store_read_t;

  longint      cycle = 0;
  bit          trace = 1'b0;
  longint      bank_stamp [2] = '{-1, -2};
  logic [6:0]  bank_address [2];
  store_read_t waiting [4][8][$];
  int          reads = 0;
  int          writes = 0;
  int          unmatched = 0;
  int          first_worst = -1;
  int          last_worst = -1;
  int          first_best = 1 << 30;
  int          last_best = 1 << 30;
  int          first_count = 0;
  int          last_count = 0;
  longint      part_valid_stamp [4] = '{-1, -1, -1, -1};
  longint      result_stamp = -1;
  int          results = 0;
  int          error_results = 0;
  int          result_worst = -1;
  int          result_best = 1 << 30;
  string       problems [$];

  function automatic int index_after(string path, string key);
    int value;
    value = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int j = i + key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = value * 10 + (path[j] - "0");
        end
        return value;
      end
    end
    return value;
  endfunction

  // Print a problem at once, since an assertion in the design can end the run before the report
  function automatic void problem(string text);
    if (problems.size() < 10) begin
      $display("LATENCY problem: %s", text);
    end
    problems.push_back(text);
  endfunction

  // Decode a segment read from banks 0 and 1
  // Rows read one word address in every bank, columns one that steps with the bank.
  function automatic void store_read(int bank, longint stamp, logic [6:0] address);
    bit          column;
    int          line;
    store_read_t entry;
    bank_stamp[bank] = stamp;
    bank_address[bank] = address;
    if (bank_stamp[0] != bank_stamp[1]) begin
      return;
    end
    column = bank_address[0] != bank_address[1];
    if (column) begin
      line = int'({bank_address[0][0], 4'(-bank_address[0][4:1])});
    end else begin
      line = int'(bank_address[0][5:1]);
    end
    entry.stamp = stamp;
    entry.line = line;
    if (trace) begin
      $display("latency: cycle %0d store read of %s %0d (banks 0 and 1 at %h and %h)", stamp, column ? "column" : "row",
               line, bank_address[0], bank_address[1]);
    end
    for (int part = 0; part < 4; part++) begin
      if (part[1] == column) begin
        for (int macro = 0; macro < 8; macro++) begin
          waiting[part][macro].push_back(entry);
        end
      end
    end
    reads++;
  endfunction

  // Match a line write to the reads of its segments
  // The first of two reads of one line is the first segment, and any other read is a last segment.
  function automatic void line_write(int part, int macro, longint stamp, logic [5:0] address);
    int line;
    int count;
    int latency;
    line = int'(address[4:0]);
    count = 0;
    if (trace && macro == 0) begin
      $display("latency: cycle %0d partition %0d writes line %0d, %0d reads waiting", stamp, part, line,
               waiting[part][macro].size());
    end
    while (waiting[part][macro].size() > 0 && waiting[part][macro][0].line == line) begin
      count++;
      latency = int'(stamp - waiting[part][macro][0].stamp);
      if (waiting[part][macro].size() > 1 && waiting[part][macro][1].line == line) begin
        first_count++;
        first_worst = latency > first_worst ? latency : first_worst;
        first_best = latency < first_best ? latency : first_best;
      end else begin
        last_count++;
        last_worst = latency > last_worst ? latency : last_worst;
        last_best = latency < last_best ? latency : last_best;
      end
      if (latency > STORE_LIMIT) begin
        problem($sformatf("partition %0d macro %0d line %0d written %0d edges after its store read", part,
                          macro, line, latency));
      end
      void'(waiting[part][macro].pop_front());
    end
    if (count == 0) begin
      unmatched++;
      problem($sformatf("partition %0d macro %0d wrote line %0d in cycle %0d with no store read waiting", part,
                        macro, line, stamp));
    end
    writes++;
  endfunction

  function automatic void part_valid(int part, longint stamp);
    part_valid_stamp[part] = stamp;
  endfunction

  // Pair each result with the pulse of every partition since the previous result
  function automatic void result(longint stamp);
    int latency;
    bit fresh;
    fresh = 1'b1;
    for (int part = 0; part < 4; part++) begin
      fresh &= part_valid_stamp[part] > result_stamp;
    end
    if (fresh) begin
      for (int part = 0; part < 4; part++) begin
        latency = int'(stamp - part_valid_stamp[part]);
        result_worst = latency > result_worst ? latency : result_worst;
        result_best = latency < result_best ? latency : result_best;
        if (latency > RESULT_LIMIT) begin
          problem($sformatf("result in cycle %0d comes %0d edges after the result register of partition %0d",
                            stamp, latency, part));
        end
      end
      results++;
    end else begin
      error_results++;
    end
    result_stamp = stamp;
  endfunction

  function automatic string span(int count, int best, int worst);
    return count == 0 ? "none measured" : $sformatf("%0d to %0d edges over %0d macro writes", best, worst, count);
  endfunction

  // Print the figures and the verdict
  function automatic void report();
    int    left;
    string verdict;
    left = 0;
    for (int part = 0; part < 4; part++) begin
      for (int macro = 0; macro < 8; macro++) begin
        left += waiting[part][macro].size();
      end
    end
    $display("LATENCY store reads %0d, line writes %0d", reads, writes);
    $display("LATENCY store read to line write, first segment: %s", span(first_count, first_best, first_worst));
    $display("LATENCY store read to line write, last segment: %s", span(last_count, last_best, last_worst));
    if (results == 0) begin
      $display("LATENCY result register to res_valid: none measured");
    end else begin
      $display("LATENCY result register to res_valid: %0d to %0d edges over %0d results (%0d error results)",
               result_best, result_worst, results, error_results);
    end
    if (problems.size() > 10) begin
      $display("LATENCY problem: %0d more", problems.size() - 10);
    end
    if (left != 0) begin
      $display("LATENCY problem: %0d segment reads never written", left);
    end
    verdict = $sformatf("store read to line write at most %0d edges (limit %0d), %s %0d edges (limit %0d)",
                        first_worst > last_worst ? first_worst : last_worst, STORE_LIMIT,
                        "result at most", result_worst, RESULT_LIMIT);
    if (reads == 0 || last_count == 0 || results == 0) begin
      $display("LATENCY FAIL: nothing measured");
    end else if (problems.size() != 0 || left != 0 || unmatched != 0) begin
      $display("LATENCY FAIL: %s", verdict);
    end else begin
      $display("LATENCY PASS: %s", verdict);
    end
  endfunction

endpackage

// store bank macro read port
module latency_store_probe (
  input logic       clock,
  input logic       read_enable,
  input logic [6:0] read_address
);

  int bank;

  initial begin
    bank = latency_pkg::index_after($sformatf("%m"), "u_bank");
  end

  always @(posedge clock) begin
    if (read_enable === 1'b1 && (bank == 0 || bank == 1)) begin
      latency_pkg::store_read(bank, latency_pkg::cycle, read_address);
    end
  end

endmodule

// partition macro port
module latency_line_probe (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [5:0] address
);

  int part;
  int macro;

  initial begin
    part = latency_pkg::index_after($sformatf("%m"), "u_part");
    macro = latency_pkg::index_after($sformatf("%m"), "u_ram");
  end

  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1 && part >= 0 && macro >= 0) begin
      latency_pkg::line_write(part, macro, latency_pkg::cycle, address);
    end
  end

endmodule

// partition result register
module latency_part_probe (
  input logic clock,
  input logic best_valid
);

  int part;

  initial begin
    part = latency_pkg::index_after($sformatf("%m"), "u_part");
  end

  always @(posedge clock) begin
    if (best_valid === 1'b1 && part >= 0) begin
      latency_pkg::part_valid(part, latency_pkg::cycle);
    end
  end

endmodule

// east port
module latency_result_probe (
  input logic clock,
  input logic res_valid
);

  initial begin
    latency_pkg::trace = $test$plusargs("latency_trace");
  end

  // Count cycles on the falling edge, so that every probe sampling on a rising edge reads the same count.
  always @(negedge clock) begin
    latency_pkg::cycle++;
  end

  always @(posedge clock) begin
    if (res_valid === 1'b1) begin
      latency_pkg::result(latency_pkg::cycle);
    end
  end

  final begin
    latency_pkg::report();
  end

endmodule

bind fakeregfile_128x64 latency_store_probe u_latency_probe (
  .clock        (rclk),
  .read_enable  (ren_in),
  .read_address (raddr_in)
);

bind fakeram7_64x256 latency_line_probe u_latency_probe (
  .clock   (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);

bind gpm_part latency_part_probe u_latency_probe (
  .clock      (clk),
  .best_valid (best_valid)
);

bind gpm_top latency_result_probe u_latency_probe (
  .clock     (clk),
  .res_valid (res_valid)
);
