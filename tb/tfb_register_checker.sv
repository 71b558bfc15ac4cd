// Register port protocol checks on the sc_clk side
module tfb_register_checker (
  input logic        sc_clk,
  input logic        sc_rst_n,
  input logic        rst_n,
  input logic        armed,
  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic        reg_error,
  input logic [31:0] reg_rdata
);

  localparam int ACK_BOUND = 8;

  // Request bookkeeping
  logic pending = 1'b0;
  logic low_since_ack = 1'b1;
  logic main_reset_seen = 1'b0;
  logic main_reset_near = 1'b0;
  logic main_reset_known = 1'b0;
  int age = 0;
  int acks = 0;
  int requests = 0;

  wire new_request = reg_req && low_since_ack && !pending;

  always @(posedge sc_clk or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      pending <= 1'b0;
      low_since_ack <= 1'b1;
      main_reset_seen <= 1'b0;
      main_reset_near <= 1'b0;
      main_reset_known <= 1'b0;
      age <= 0;
    end else if (armed) begin
      main_reset_near <= main_reset_seen && !reg_ack;
      main_reset_known <= main_reset_near && !reg_ack;
      if (reg_ack) begin
        acks <= acks + 1;
        pending <= 1'b0;
        low_since_ack <= 1'b0;
        main_reset_seen <= 1'b0;
      end else if (new_request) begin
        requests <= requests + 1;
        pending <= 1'b1;
        low_since_ack <= 1'b0;
        main_reset_seen <= !rst_n;
        age <= 1;
      end else begin
        if (!reg_req) low_since_ack <= 1'b1;
        if (pending) age <= age + 1;
        if (pending && !rst_n) main_reset_seen <= 1'b1;
      end
    end
  end

  // Acknowledge
  a_ack_has_request: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_ack |-> pending)
    else $error("reg_ack without a pending request");

  a_ack_in_time: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    pending && !reg_ack |-> age < ACK_BOUND)
    else $error("no reg_ack within %0d sc_clk cycles of the request", ACK_BOUND);

  a_ack_one_cycle: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_ack |=> !reg_ack)
    else $error("reg_ack longer than one cycle");

  a_no_ack_in_reset: assert property (@(posedge sc_clk) disable iff (!armed)
    !sc_rst_n |-> !reg_ack)
    else $error("reg_ack while sc_rst_n is asserted");

  a_quiet_without_ack: assert property (@(posedge sc_clk) disable iff (!armed)
    !reg_ack |-> (reg_rdata == 32'd0 && !reg_error))
    else $error("reg_rdata or reg_error not 0 without reg_ack");

  // The sc_clk side learns of rst_n through two flops, so an acknowledge
  // launched at either of the first two sc_clk edges after rst_n asserts may
  // still be clean. From the third edge on it must carry reg_error.
  a_error_after_main_reset: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_ack && main_reset_known |-> reg_error)
    else $error("request pending in the main reset acknowledged without reg_error");

  // Host rule
  a_host_holds_request: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_req && !reg_ack |=> reg_req)
    else $error("host dropped reg_req before reg_ack");

  a_host_holds_fields: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_req && !reg_ack |=> $stable({reg_write, reg_addr, reg_wdata}))
    else $error("host changed the request fields while reg_req was high");

  a_host_gap: assert property (@(posedge sc_clk) disable iff (!armed || !sc_rst_n)
    reg_ack |=> !reg_req)
    else $error("host kept reg_req high after reg_ack");

endmodule
