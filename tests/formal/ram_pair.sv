// Macro wrapper against its mutant
module ram_pair #(
  parameter bit HELPERS = 1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  input  logic         write_request,
  input  logic [5:0]   write_address,
  input  logic         data_load,
  input  logic [255:0] write_data,
  input  logic         bist_start,
  input  logic         line_load,
  input  logic [255:0] read_value
);

  logic         bist_select;
  logic         bist_request;
  logic         bist_write;
  logic [5:0]   bist_address;
  logic [255:0] bist_write_data;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         mutant_select;
  logic         mutant_request;
  logic         mutant_write;
  logic [5:0]   mutant_address;
  logic [255:0] mutant_write_data;
  logic         mutant_done;
  logic [7:0]   mutant_fail;
  logic [255:0] read_data;
  logic [255:0] mutant_data;

  // the partition drives every macro wrapper this way
  gpm_part_ram u_original (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load),
    .write_data      (write_data),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data)
  );

  gpm_part_ram_mutant u_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load),
    .write_data      (write_data),
    .bist_select     (mutant_select),
    .bist_request    (mutant_request),
    .bist_write      (mutant_write),
    .bist_address    (mutant_address),
    .bist_write_data (mutant_write_data),
    .read_data       (mutant_data)
  );

  // Each copy has its own March engine, which reads the wrapper as macro 6.
  gpm_part_bist u_bist (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .start      (bist_start),
    .read_data  ({256'd0, read_data, 1536'd0}),
    .select     (bist_select),
    .request    (bist_request),
    .write      (bist_write),
    .address    (bist_address),
    .write_data (bist_write_data),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  gpm_part_bist u_mutant_bist (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (1'b0),
    .start      (bist_start),
    .read_data  ({256'd0, mutant_data, 1536'd0}),
    .select     (mutant_select),
    .request    (mutant_request),
    .write      (mutant_write),
    .address    (mutant_address),
    .write_data (mutant_write_data),
    .done       (mutant_done),
    .fail       (mutant_fail)
  );

  // macro pins of both copies
  logic         original_read;
  logic         original_write;
  logic         mutant_read;
  logic         mutant_write_pin;
  logic [63:0]  dirty;
  logic         first = 1'b1;

  assign original_read = u_original.macro_ce && !u_original.macro_we;
  assign original_write = u_original.macro_ce && u_original.macro_we;
  assign mutant_read = u_mutant.macro_ce && !u_mutant.macro_we;
  assign mutant_write_pin = u_mutant.macro_ce && u_mutant.macro_we;

  // A word that the mutant alone has written differs until both write it again.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (original_write) begin
      dirty[u_original.macro_address] <= 1'b0;
    end else if (mutant_write_pin) begin
      dirty[u_mutant.macro_address] <= 1'b1;
    end
  end

  // history of the inputs
  logic         read_request_q;
  logic         read_request_qq;
  logic         reset_q;
  logic         reset_qq;
  logic         select_q;
  logic         read_q;
  logic         clean_q;

  always_ff @(posedge clk) begin
    read_request_q <= read_request;
    read_request_qq <= read_request_q;
    reset_q <= reset_n;
    reset_qq <= reset_q;
    select_q <= bist_select;
    read_q <= original_read;
    clean_q <= !dirty[u_original.macro_address];
  end

  // Start in reset. The top sends no write on a read edge, runs no visit during a March test, and
  // visits only lines loaded since the last reset. Line loads follow the visit rules.
  always_comb begin
    if (first) begin
      assume (!reset_n);
    end
    assume (!(write_request && read_request));
    if (line_load) begin
      assume (read_request_qq && reset_qq && reset_q && !select_q);
      assume (clean_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!first) begin
      // the mutant keeps every access of the original
      if (original_read) begin
        assert (mutant_read && u_mutant.macro_address == u_original.macro_address);
      end
      if (original_write) begin
        assert (mutant_write_pin && u_mutant.macro_address == u_original.macro_address);
        assert (u_mutant.macro_data == u_original.macro_data);
      end
      if (mutant_write_pin && !original_write) begin
        assert (!bist_select);
      end

      // March reads see only words that both copies hold alike, because the first element writes every word
      if (bist_select && original_read) begin
        assert (!dirty[u_original.macro_address]);
      end
      if (u_bist.running && (u_bist.element != 3'd0 || u_bist.background != 2'd0)) begin
        assert (dirty == 64'd0);
      end
      if (u_bist.running && u_bist.element == 3'd0 && u_bist.background == 2'd0) begin
        assert ((dirty & ((64'd1 << u_bist.word) - 64'd1)) == 64'd0);
      end

      // the line registers take the word of the read just before
      if (line_load) begin
        assert (read_q);
        assert (mutant_data == read_data);
      end

      // registers that the induction needs to know are alike
      if (HELPERS) begin
        assert (u_mutant.request_q == u_original.request_q && u_mutant.write_q == u_original.write_q);
        assert (u_mutant.address_q == u_original.address_q && u_mutant.data_q == u_original.data_q);
        assert (u_mutant_bist.running == u_bist.running && u_mutant_bist.background == u_bist.background);
        assert (u_mutant_bist.element == u_bist.element && u_mutant_bist.second_access == u_bist.second_access);
        assert (u_mutant_bist.word == u_bist.word && u_mutant_bist.check == u_bist.check);
        assert (u_mutant_bist.check_pattern == u_bist.check_pattern);
        if (read_q) begin
          assert (mutant_data == read_data);
        end
      end

      // both engines agree at their ports
      assert (mutant_select == bist_select && mutant_request == bist_request && mutant_write == bist_write);
      assert (mutant_address == bist_address && mutant_write_data == bist_write_data);
      assert (mutant_done == bist_done && mutant_fail == bist_fail);
    end
  end

endmodule
