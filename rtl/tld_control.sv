// APB register slave with the core-domain counters behind a request and acknowledge handshake.

module tld_control #(
  parameter int D = 4
) (
  input  logic         clk,             // free core clock, handshake synchronizer only
  input  logic         control_clk,
  input  logic         rst,             // control region reset
  input  logic [63:0]  count_a_inc,
  input  logic [63:0]  count_b_inc,
  input  logic [47:0]  timestamp,
  output logic         control_busy,
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam logic [31:0] ID = 32'h544C_0100 + 32'(D);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    DONE
  } apb_state_t;

  apb_state_t  state;
  logic        setup;
  logic [9:0]  word_address;
  logic        select_id;
  logic        select_status;
  logic        select_command;
  logic        select_time_low;
  logic        select_time_high;
  logic        select_counter;
  logic        local_read;
  logic        core_access;
  logic [31:0] local_data;
  logic        core_in_reset;
  logic        acknowledge_sync;
  logic        request;
  logic        hold_clear;              // held for the core side
  logic        hold_time;
  logic [4:0]  hold_index;
  logic [15:0] time_high;

  logic        request_sync;
  logic        acknowledge;
  logic        access_start;
  logic        access_done;
  logic [47:0] core_read_data;
  logic        clear_counters;
  logic [127:0] increment;
  logic [31:0] counter [32];

  // APB DECODE
  assign setup            = apb_psel & ~apb_penable;
  assign word_address     = apb_paddr[11:2];
  assign select_id        = word_address == 10'h000;
  assign select_status    = word_address == 10'h001;
  assign select_command   = word_address == 10'h002;
  assign select_time_low  = word_address == 10'h004;
  assign select_time_high = word_address == 10'h005;
  assign select_counter   = (apb_paddr[11:8] == 4'h1 | apb_paddr[11:8] == 4'h2) & apb_paddr[7:6] == 2'b00;
  assign local_read       = ~apb_pwrite & (select_id | select_status | select_time_high);
  assign core_access      = (apb_pwrite & select_command) | (~apb_pwrite & (select_time_low | select_counter));

  always_comb begin
    if (select_id) begin
      local_data = ID;
    end else if (select_status) begin
      local_data = {31'd0, core_in_reset};
    end else begin
      local_data = {16'd0, time_high};
    end
  end

  // APB SYNCHRONIZERS
  tld_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  tld_sync u_core_reset_sync (
    .clk      (apb_clk),
    .async_in (rst),
    .sync_out (core_in_reset)
  );

  // APB TRANSFER
  // A core access waits in REQUEST until the previous handshake has fully
  // returned to zero. While the core domain is seen in reset, a core access
  // fails at once or is abandoned with an error.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      time_high   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (local_read) begin
              apb_prdata  <= local_data;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              state       <= DONE;
            end else if (core_access & ~core_in_reset) begin
              state <= REQUEST;
            end else begin
              apb_prdata  <= '0;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state       <= DONE;
            end
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end else if (~acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            apb_prdata  <= core_read_data[31:0];
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            request     <= 1'b0;
            state       <= DONE;
            if (hold_time) begin
              time_high <= core_read_data[47:32];
            end
          end else if (core_in_reset) begin
            apb_prdata  <= '0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            request     <= 1'b0;
            state       <= DONE;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS
  // Loaded one apb_clk cycle before the request rises and stable until the
  // handshake is back at zero, so the core side reads it without a
  // synchronizer.
  always_ff @(posedge apb_clk) begin
    if (state == IDLE & setup) begin
      hold_clear <= apb_pwrite & apb_pwdata[0];
      hold_time  <= select_time_low;
      hold_index <= {apb_paddr[9], apb_paddr[5:2]};
    end
  end

  // CORE HANDSHAKE
  tld_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access_start = request_sync & ~acknowledge & ~access_done;

  // The read data is loaded one cycle before the acknowledge rises, and it
  // holds until the next access, which cannot start before the acknowledge
  // has fallen.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      access_done <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_done <= access_start;
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (access_start) begin
      if (hold_time) begin
        core_read_data <= timestamp;
      end else begin
        core_read_data <= {16'd0, counter[hold_index]};
      end
    end
  end

  // COUNT EVENTS
  // Every count event is registered here before it is added, so the adders
  // stay local. The enable logic keeps this region clocked for two edges
  // after every edge of a region that sends events.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= {count_b_inc, count_a_inc};
    end
  end

  // COUNTERS
  // The low four bits take the increment and the rest counts their carry.
  // The all-ones terms are AND trees, which synthesis keeps shallow.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= access_start & hold_clear;
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_counter
    logic [4:0]  low_sum;
    logic [27:0] lower_ones;

    assign low_sum = {1'b0, counter[n][3:0]} + {1'b0, increment[4 * n +: 4]};

    for (genvar j = 0; j < 28; j++) begin : g_upper
      if (j == 0) begin : g_first
        assign lower_ones[j] = 1'b1;
      end else begin : g_next
        assign lower_ones[j] = &counter[n][j + 3 : 4];
      end
    end

    always_ff @(posedge control_clk) begin
      if (rst | clear_counters) begin
        counter[n] <= '0;
      end else begin
        counter[n] <= {counter[n][31:4] ^ ({28{low_sum[4]}} & lower_ones), low_sum[3:0]};
      end
    end
  end

  assign control_busy = (|increment) | (request_sync ^ acknowledge) | access_done;

endmodule
