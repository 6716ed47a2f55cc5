// Property of the MAC unit's sequencer (lane_mac) in the lane, bound into the
// lane for a formal proof: after reset, a prefilter load (pre_pipe[2]) never
// comes with a product past the last, LAST_PRODUCT, on any of the MAC_COUNT
// units.
//
// The lanes' mutant 22 (96 carriers) and 24 (derivative) hold the test
// g <= LAST_PRODUCT in pre_valid at 1. That test is read only under
// pre_pipe[2], and with this property it is 1 there as written, so the
// mutant leaves every register and output of the lane as it was.
//
// The property holds only with the lane's control, which starts the
// prefilter once a burst has been received and estimated; with the
// sequencer's start left free, a new prefilter start just after the last
// request would count on from the last product. prove.sh reads the lane with
// its control, its reset synchronizer and the MAC unit, and the other units
// cut out, so that their outputs are free.
//
// The prover is given the lemmas that make the property inductive, each
// checked with it (bad is their disjunction):
//   count   while the prefilter runs or its loads are in flight, the load
//           counter plus MAC_COUNT for each load in flight is the request
//           counter;
//   bound   the request counter is at most LAST_PRODUCT while the sequencer
//           requests, and at most MAC_COUNT more while loads are in flight;
//   step    both counters are FIRST_PRODUCT plus a multiple of MAC_COUNT;
//   pair    the control is in PREFILTER exactly when the sequencer is in
//           PRE_RUN, and in the covariance's states only while it runs;
//   drain   a load in flight at stage k of pre_pipe finds the control in
//           PREFILTER, in WAIT_HEADER, or in RECEIVE with at most k - 1
//           samples taken.

module mac_load_check #(
  parameter int MAC_COUNT = 1,
  parameter int FIRST_PRODUCT = 4,
  parameter int LAST_PRODUCT = 1247
) (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  pre_pipe,
  input logic [10:0] load_product,
  input logic [10:0] request_product,
  input logic        pre_run,
  input logic        cov_run,
  input logic        prefilter,
  input logic        covariance,
  input logic        wait_header,
  input logic        receive,
  input logic [7:0]  sample_count
);
  logic [12:0] in_flight;
  logic        busy;
  logic        past_last;
  logic        count_bad;
  logic        bound_bad;
  logic        step_bad;
  logic        pair_bad;
  logic        drain_bad;

  assign in_flight = 13'(pre_pipe[0]) + 13'(pre_pipe[1]) + 13'(pre_pipe[2]);
  assign busy = pre_run || pre_pipe != 3'b000;
  assign past_last = pre_pipe[2] && 13'(load_product) + 13'(MAC_COUNT - 1) > 13'(LAST_PRODUCT);
  assign count_bad = busy && 13'(load_product) + 13'(MAC_COUNT) * in_flight != 13'(request_product);
  assign bound_bad = (pre_run && 13'(request_product) > 13'(LAST_PRODUCT)) ||
                     (busy && 13'(request_product) > 13'(LAST_PRODUCT + MAC_COUNT));
  assign step_bad = busy && ((request_product - 11'(FIRST_PRODUCT)) % 11'(MAC_COUNT) != 0 ||
                             (load_product - 11'(FIRST_PRODUCT)) % 11'(MAC_COUNT) != 0);
  assign pair_bad = prefilter != pre_run || (cov_run && !covariance);
  assign drain_bad = (pre_pipe[0] && !(prefilter || wait_header)) ||
                     (pre_pipe[1] && !(prefilter || wait_header || (receive && sample_count == 8'd0))) ||
                     (pre_pipe[2] && !(prefilter || wait_header || (receive && sample_count <= 8'd1)));

  formal_never u_never (
    .clk   (clk),
    .rst_n (rst_n),
    .bad   (past_last || count_bad || bound_bad || step_bad || pair_bad || drain_bad)
  );
endmodule

// the states, read in the module that names them
module mac_load_states (
  input logic pre_run,
  input logic cov_run,
  input logic prefilter,
  input logic covariance,
  input logic wait_header,
  input logic receive
);
endmodule

bind lane_mac mac_load_states u_mac_load_states (
  .pre_run     (state == PRE_RUN),
  .cov_run     (state == COV_LEAD || state == COV_RUN),
  .prefilter   (1'b0),
  .covariance  (1'b0),
  .wait_header (1'b0),
  .receive     (1'b0)
);

bind lane_control mac_load_states u_mac_load_states (
  .pre_run     (1'b0),
  .cov_run     (1'b0),
  .prefilter   (state == PREFILTER),
  .covariance  (state == COVARIANCE),
  .wait_header (state == WAIT_HEADER),
  .receive     (state == RECEIVE)
);

bind stirc_lane mac_load_check #(
  .MAC_COUNT (MAC_COUNT)
) u_mac_load_check (
  .clk             (clk),
  .rst_n           (lane_rst_n),
  .pre_pipe        (u_mac.pre_pipe),
  .load_product    (u_mac.load_product),
  .request_product (u_mac.request_product),
  .pre_run         (u_mac.u_mac_load_states.pre_run),
  .cov_run         (u_mac.u_mac_load_states.cov_run),
  .prefilter       (u_control.u_mac_load_states.prefilter),
  .covariance      (u_control.u_mac_load_states.covariance),
  .wait_header     (u_control.u_mac_load_states.wait_header),
  .receive         (u_control.u_mac_load_states.receive),
  .sample_count    (u_control.sample_count)
);
