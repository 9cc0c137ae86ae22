// Decode register of one header with its bank slot and same-flit match.

module tld_header_decode #(
  parameter int D = 4,
  parameter int INDEX = 0
) (
  input  logic               decode_clk,
  input  logic               load,
  input  logic [D-1:0]       lane_valid,
  input  logic [D-1:0][10:0] lane_key,          // {entry, install, stream, kind} of every lane
  input  logic [127:0]       lane_header,
  input  logic [3:0]         lane_slot,
  output logic               valid,
  output logic [127:0]       header,
  output logic [3:0]         slot,
  output logic [1:0]         position,          // access cycle within its bank
  output logic [D-1:0]       forward            // latest earlier install to the same entry
);

  // LANE CLASSES
  logic [D-1:0]      install;
  logic [D-1:0]      lookup;
  logic [D-1:0]      bank;
  logic [D-1:0][7:0] entry_key;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      install[i] = lane_valid[i] & (lane_key[i][1:0] == 2'd1) & lane_key[i][8];
      lookup[i] = lane_valid[i] & (lane_key[i][1:0] == 2'd1) & ~lane_key[i][8];
      bank[i] = lane_key[i][2];
      entry_key[i] = {lane_key[i][7:2], lane_key[i][10:9]};
    end
  end

  // BANK POSITION
  // Each bank serves the lookups of a flit first, in header order, then
  // its installs, so no lookup ever needs an install of its own flit.
  logic [2:0] lookups_before;
  logic [2:0] lookups_all;
  logic [2:0] installs_before;
  logic [1:0] position_next;

  always_comb begin
    lookups_before = 3'd0;
    lookups_all = 3'd0;
    installs_before = 3'd0;
    for (int i = 0; i < D; i++) begin
      if (bank[i] == bank[INDEX]) begin
        lookups_all = lookups_all + {2'd0, lookup[i]};
        if (i < INDEX) begin
          lookups_before = lookups_before + {2'd0, lookup[i]};
          installs_before = installs_before + {2'd0, install[i]};
        end
      end
    end
    if (lookup[INDEX])
      position_next = lookups_before[1:0];
    else
      position_next = lookups_all[1:0] + installs_before[1:0];
  end

  // SAME-FLIT MATCH
  logic [D-1:0] forward_next;

  always_comb begin
    forward_next = '0;
    for (int i = 0; i < INDEX; i++) begin
      if (lookup[INDEX] & install[i] & (entry_key[i] == entry_key[INDEX]))
        forward_next = D'(1) << i;
    end
  end

  // DECODE REGISTER
  always_ff @(posedge decode_clk) begin
    if (load) begin
      valid <= lane_valid[INDEX];
      header <= lane_header;
      slot <= lane_slot;
      position <= position_next;
      forward <= forward_next;
    end
  end

endmodule
