// Transaction record assembly and output register of one direction.

module tld_record_format #(
  parameter int D = 4
) (
  input  logic                record_clk,
  input  logic                record_rst,
  input  logic                load,
  input  logic [D-1:0]        header_valid,
  input  logic [D-1:0][127:0] header,
  input  logic [D-1:0][3:0]   slot,
  input  logic [47:0]         stamp,
  input  logic [7:0]          flit_sequence,
  input  logic [D-1:0][47:0]  restored_upper,
  input  logic [D-1:0]        restored_unresolved,
  input  logic [D-1:0]        restored_parity_error,
  output logic [255:0]        rec_data,
  output logic                rec_valid,
  output logic                busy
);

  // WAITING HEADERS
  // Loaded in cycle 6 of a flit and shifted once a cycle, so header j is at
  // the head in cycle 7 + j and its record is on rec_data in cycle 9 + j.
  // A lookup is read no later than cycle 4 + j, so bank contention never
  // delays a record. Whole flits are at least four cycles apart and carry at
  // most four headers, so the records of two flits never meet and no queue
  // is needed behind the output register.
  logic [D-1:0]        waiting_valid;
  logic [D-1:0][127:0] waiting_header;
  logic [D-1:0][3:0]   waiting_slot;
  logic [D-1:0]        turn;                 // header index at the head
  logic [47:0]         waiting_stamp;
  logic [7:0]          waiting_sequence;

  always_ff @(posedge record_clk) begin
    if (record_rst)
      waiting_valid <= '0;
    else if (load)
      waiting_valid <= header_valid;
    else
      waiting_valid <= waiting_valid >> 1;
  end

  always_ff @(posedge record_clk) begin
    for (int k = 0; k < D - 1; k++) begin
      if (load) begin
        waiting_header[k] <= header[k];
        waiting_slot[k] <= slot[k];
      end else begin
        waiting_header[k] <= waiting_header[k + 1];
        waiting_slot[k] <= waiting_slot[k + 1];
      end
    end
    waiting_header[D - 1] <= header[D - 1];
    waiting_slot[D - 1] <= slot[D - 1];
    if (load) begin
      waiting_stamp <= stamp;
      waiting_sequence <= flit_sequence;
      turn <= D'(1);
    end else begin
      turn <= turn << 1;
    end
  end

  // RECORD ASSEMBLY
  logic [127:0] head;
  logic [47:0]  upper;
  logic         unresolved;
  logic         parity_error;
  logic         install;
  logic         lookup;
  logic         kind_error;
  logic [63:0]  address;
  logic [255:0] record_next;

  assign head = waiting_header[0];

  always_comb begin
    upper = '0;
    unresolved = 1'b0;
    parity_error = 1'b0;
    for (int j = 0; j < D; j++) begin
      upper = upper | ({48{turn[j]}} & restored_upper[j]);
      unresolved = unresolved | (turn[j] & restored_unresolved[j]);
      parity_error = parity_error | (turn[j] & restored_parity_error[j]);
    end
  end

  assign install = (head[1:0] == 2'd1) & head[32];
  assign lookup = (head[1:0] == 2'd1) & ~head[32];
  assign kind_error = head[1] == head[0];

  always_comb begin
    if (install)
      address = head[127:64];
    else if (lookup & unresolved)
      address = {48'd0, head[79:64]};
    else if (lookup)
      address = {upper, head[79:64]};
    else
      address = '0;
  end

  assign record_next = {
    kind_error,
    lookup & unresolved,
    lookup & parity_error,
    install | (lookup & ~unresolved & ~parity_error),
    waiting_slot[0],
    waiting_sequence,
    waiting_stamp,
    address,
    head
  };

  // RESOLVE REGISTER
  logic         record_valid;
  logic [255:0] record;

  always_ff @(posedge record_clk) begin
    if (record_rst)
      record_valid <= 1'b0;
    else
      record_valid <= waiting_valid[0];
    record <= record_next;
  end

  // OUTPUT REGISTER
  always_ff @(posedge record_clk) begin
    if (record_rst) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= record_valid;
      if (record_valid)
        rec_data <= record;
    end
  end

  assign busy = (|waiting_valid) | record_valid | rec_valid;

endmodule
