// APB4 slave on pclk with a four-phase request and acknowledge handshake into the core clock.
// The APB side holds the access and raises its request, the core side performs the access in
// the cycle in which it sees the synchronized request and raises its acknowledge, and the
// access ends in the pclk cycle in which the synchronized acknowledge is seen. Both sides start
// from request and acknowledge low, so a reset of either side can neither repeat nor invent an
// access. A core reset raises a flag that stays up until the APB side has seen it, so the APB
// side sees every core reset however short, and the core side answers without effect every
// request that reaches it from the start of a core reset until that flag has fallen.
module grebe_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        config_reset_n,
  input  logic        core_reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        reset_flag;
  logic        reset_flag_sync;
  logic        reset_seen;
  logic        reset_seen_sync;
  logic        core_blocked;
  logic        armed;
  logic        refuse_request;
  logic        take;
  logic        answered;
  logic        refused;
  logic        discard_answer;
  logic        hold_write;
  logic [9:0]  hold_word;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strobe;
  logic [31:0] response_rdata;
  logic        response_error;

  // crossings
  grebe_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  grebe_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  grebe_sync u_reset_flag_sync (
    .clk(pclk),
    .data_in(reset_flag),
    .data_out(reset_flag_sync)
  );

  grebe_sync u_reset_seen_sync (
    .clk(clk),
    .data_in(reset_seen),
    .data_out(reset_seen_sync)
  );

  // APB side
  // An access is taken from its setup phase once the previous acknowledge has fallen. While
  // the core's reset flag or its return is up none is taken, and the access phase ends in its
  // first cycle. The return falls a pclk cycle after the flag, so the core side has armed again
  // before the next request reaches it.
  assign core_blocked = reset_flag_sync || reset_seen;
  assign take = !request && apb_psel && !acknowledge_sync && !core_blocked;
  assign answered = request && acknowledge_sync;
  assign refused = apb_psel && apb_penable && core_blocked;

  // the flag seen, returned to the core side
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= reset_flag_sync;
    end
  end

  // An access refused while its request is up has ended, but the request stays up until
  // the core side answers it, because dropping it early would leave an acknowledge in flight
  // that could end the next access.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      discard_answer <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (answered) begin
      request <= 1'b0;
      discard_answer <= 1'b0;
    end else if (refused && request) begin
      discard_answer <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (take) begin
      hold_write <= apb_pwrite;
      hold_word <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_strobe <= apb_pstrb;
    end
  end

  // The response is held by the core side while the acknowledge is high, so it is read
  // straight through. Every response output is 0 outside the cycle that ends an access.
  assign apb_pready = apb_reset_n && ((answered && !discard_answer) || refused);
  assign apb_pslverr = apb_reset_n && (refused || (answered && !discard_answer && response_error));
  assign apb_prdata = (apb_reset_n && answered && !discard_answer && !refused) ? response_rdata : 32'd0;

  // core side
  // The reset flag rises with the core reset and falls once the APB side has seen it, so a
  // request raised before the APB side knew of the reset reaches the core side while the flag
  // is up. Such a request is answered with an error and no effect. The core side arms again
  // only when the flag and its return have fallen and the request line is low.
  always_ff @(posedge clk) begin
    if (!config_reset_n) begin
      reset_flag <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      if (!core_reset_n) begin
        reset_flag <= 1'b1;
      end else if (reset_seen_sync) begin
        reset_flag <= 1'b0;
      end
      if (!core_reset_n || reset_flag || reset_seen_sync) begin
        armed <= 1'b0;
      end else if (!request_sync) begin
        armed <= 1'b1;
      end
      if (access_valid || refuse_request) begin
        acknowledge <= 1'b1;
        response_rdata <= access_valid ? access_rdata : 32'd0;
        response_error <= access_valid ? access_error : 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held data qualified by the synchronized request
  assign access_valid = request_sync && armed && !acknowledge;
  assign refuse_request = request_sync && !armed && !acknowledge;
  assign access_write = hold_write;
  assign access_word = hold_word;
  assign access_wdata = hold_wdata;
  assign access_strobe = hold_strobe;

endmodule
