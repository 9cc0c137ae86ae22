// Mirrored address cache of one direction in two banks with same-flit forwarding.

module tld_addr_restore #(
  parameter int D = 4
) (
  input  logic                decode_clk,
  input  logic                decode_rst,
  input  logic                scan_en,
  input  logic [6:3]          stage,
  input  logic                clear_request,
  input  logic                sequence_clear,
  input  logic [D-1:0]        header_valid,
  input  logic [D-1:0][10:0]  header_key,         // {entry, install, stream, kind}
  input  logic [D-1:0][47:0]  header_upper,       // address [63:16] of an install
  input  logic [D-1:0][1:0]   position,
  input  logic [D-1:0][D-1:0] forward,
  output logic [D-1:0][47:0]  restored_upper,
  output logic [D-1:0]        restored_unresolved,
  output logic [D-1:0]        restored_parity_error,
  output logic [47:0]         count_inc,
  output logic                table_clear,        // the cache clears at the next edge
  output logic                busy
);

  // HEADER CLASSES
  logic [D-1:0] install;
  logic [D-1:0] read;

  always_comb begin
    for (int j = 0; j < D; j++) begin
      install[j] = header_valid[j] & (header_key[j][1:0] == 2'd1) & header_key[j][8];
      read[j] = header_valid[j] & (header_key[j][1:0] == 2'd1) & ~header_key[j][8] & ~(|forward[j]);
    end
  end

  // BANK SCHEDULE
  // Cycles 3 to 6 of a flit pick position 0 to 3 of each bank for the
  // access registers, so the macros are accessed in cycles 4 to 7.
  logic [1:0]             access_position;
  logic                   scheduling;
  logic [1:0][D-1:0]      pick;
  logic [1:0]             next_read;
  logic [1:0]             next_write;
  logic [1:0][6:0]        next_row;
  logic [1:0][47:0]       next_upper;
  logic [1:0][1:0]        next_index;
  logic [1:0]             access_read;
  logic [1:0]             access_write;
  logic [1:0][6:0]        access_row;
  logic [1:0][47:0]       access_upper;
  logic [1:0][5:0]        access_parity;
  logic [1:0][1:0]        access_index;

  assign access_position = {stage[5] | stage[6], stage[4] | stage[6]};
  assign scheduling = |stage;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      next_read[b] = 1'b0;
      next_write[b] = 1'b0;
      next_row[b] = '0;
      next_upper[b] = '0;
      next_index[b] = '0;
      for (int j = 0; j < D; j++) begin
        pick[b][j] = scheduling & (install[j] | read[j]) & (header_key[j][2] == 1'(b)) & (position[j] == access_position);
        next_read[b] = next_read[b] | (pick[b][j] & read[j]);
        next_write[b] = next_write[b] | (pick[b][j] & install[j]);
        next_row[b] = next_row[b] | ({7{pick[b][j]}} & {header_key[j][7:3], header_key[j][10:9]});
        next_upper[b] = next_upper[b] | ({48{pick[b][j]}} & header_upper[j]);
        next_index[b] = next_index[b] | ({2{pick[b][j]}} & 2'(j));
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (decode_rst) begin
      access_read <= '0;
      access_write <= '0;
    end else begin
      access_read <= next_read;
      access_write <= next_write;
    end
    for (int b = 0; b < 2; b++) begin
      access_row[b] <= next_row[b];
      access_upper[b] <= next_upper[b];
      access_index[b] <= next_index[b];
    end
  end

  // CACHE MACROS
  // Parity is formed behind the access register, beside the macro, to keep
  // the path from the decode registers short. Bits [63:54] are written as 0
  // and never read back.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 6; k++)
        access_parity[b][k] = ^access_upper[b][8*k +: 8];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tld_sram_128x64 u_cache (
      .clk           (decode_clk),
      .scan_en       (scan_en),
      .read_enable   (access_read[b]),
      .read_address  (access_row[b]),
      .read_data     (macro_data[b]),
      .write_enable  (access_write[b]),
      .write_address (access_row[b]),
      .write_data    ({10'd0, access_parity[b], access_upper[b]})
    );
  end

  // VALID BITS
  // A clear arrives as a request four cycles before it acts. That places a
  // flit's own clear on the edge of its last bank access, and a framing
  // error's clear after the installs of the flit before it and before the
  // first lookup of the flit after it. A sequence error enters the last
  // stage in the flit's cycle 2 and clears at the edge ending cycle 3, which
  // is the last install edge of a flit four cycles ahead and precedes the
  // flit's first lookup. A clear wins over a set on one edge.
  logic [1:0][127:0] entry_valid;
  logic [3:0]        clear_pipe;

  always_ff @(posedge decode_clk) begin
    if (decode_rst)
      clear_pipe <= '0;
    else
      clear_pipe <= {clear_pipe[2] | sequence_clear, clear_pipe[1:0], clear_request};
  end

  assign table_clear = clear_pipe[2] | sequence_clear;

  always_ff @(posedge decode_clk) begin
    if (decode_rst | clear_pipe[3]) begin
      entry_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (access_write[b])
          entry_valid[b][access_row[b]] <= 1'b1;
      end
    end
  end

  // READ PIPELINE
  // The valid bit is read with the macro address, before any later install
  // of the same flit can set it. Macro data is registered with no logic.
  logic [1:0]       flight_read;
  logic [1:0][1:0]  flight_index;
  logic [1:0]       flight_valid;
  logic [1:0]       data_read;
  logic [1:0][1:0]  data_index;
  logic [1:0]       data_valid;
  logic [1:0][53:0] data_word;

  always_ff @(posedge decode_clk) begin
    if (decode_rst) begin
      flight_read <= '0;
      data_read <= '0;
    end else begin
      flight_read <= access_read;
      data_read <= flight_read;
    end
    for (int b = 0; b < 2; b++) begin
      flight_index[b] <= access_index[b];
      flight_valid[b] <= entry_valid[b][access_row[b]];
      data_index[b] <= flight_index[b];
      data_valid[b] <= flight_valid[b];
      data_word[b] <= macro_data[b][53:0];
    end
  end

  // PARITY CHECK
  logic [1:0] parity_bad;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      parity_bad[b] = 1'b0;
      for (int k = 0; k < 6; k++)
        parity_bad[b] = parity_bad[b] | (^{data_word[b][8*k +: 8], data_word[b][48 + k]});
    end
  end

  // RESTORED UPPER ADDRESS
  // A lookup is captured from its bank in cycle 6 + p, with p no larger
  // than its header index, or from the forwarded install in cycle 6.
  logic [D-1:0][47:0] forward_upper;

  always_comb begin
    for (int j = 0; j < D; j++) begin
      forward_upper[j] = '0;
      for (int i = 0; i < D; i++)
        forward_upper[j] = forward_upper[j] | ({48{forward[j][i]}} & header_upper[i]);
    end
  end

  always_ff @(posedge decode_clk) begin
    for (int j = 0; j < D; j++) begin
      if (data_read[0] & (data_index[0] == 2'(j))) begin
        restored_upper[j] <= data_word[0][47:0];
        restored_unresolved[j] <= ~data_valid[0];
        restored_parity_error[j] <= data_valid[0] & parity_bad[0];
      end else if (data_read[1] & (data_index[1] == 2'(j))) begin
        restored_upper[j] <= data_word[1][47:0];
        restored_unresolved[j] <= ~data_valid[1];
        restored_parity_error[j] <= data_valid[1] & parity_bad[1];
      end else if (stage[6] & (|forward[j])) begin
        restored_upper[j] <= forward_upper[j];
        restored_unresolved[j] <= 1'b0;
        restored_parity_error[j] <= 1'b0;
      end
    end
  end

  // COUNT EVENTS
  logic [1:0] unresolved_reads;
  logic [1:0] parity_reads;
  logic       count_pending;

  always_comb begin
    unresolved_reads = 2'd0;
    parity_reads = 2'd0;
    for (int b = 0; b < 2; b++) begin
      unresolved_reads = unresolved_reads + {1'b0, data_read[b] & ~data_valid[b]};
      parity_reads = parity_reads + {1'b0, data_read[b] & data_valid[b] & parity_bad[b]};
    end
  end

  always_ff @(posedge decode_clk) begin
    if (decode_rst) begin
      count_inc <= '0;
      count_pending <= 1'b0;
    end else begin
      count_inc <= {16'd0, 2'd0, parity_reads, 2'd0, unresolved_reads, 24'd0};
      count_pending <= |data_read;
    end
  end

  assign busy = (|access_read) | (|access_write) | (|flight_read) | (|data_read) | (|clear_pipe) | count_pending;

endmodule
