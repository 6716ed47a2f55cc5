module stirc_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic [1:0] req_op,
  input  logic [7:0] req_addr,
  input  logic [7:0] req_data,
  output logic       ack,
  output logic [7:0] ans_data,
  output logic [1:0] ans_status,
  input  logic [6:0] tsc_index,
  output logic [2:0] tsc_code,
  output logic       table_valid,
  output logic [7:0] diag_load,
  input  logic [3:0] lane_drop,
  input  logic [3:0] lane_idle,
  output logic [3:0] lanes_idle,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic       bist_passed
);

  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;

  localparam logic [7:0] ADDR_CONTROL = 8'h80;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h81;
  localparam logic [7:0] ADDR_DROPS = 8'h82;
  localparam logic [7:0] ADDR_STATUS = 8'h83;
  localparam logic [7:0] ADDR_LOADED = 8'h84;
  localparam logic [7:0] ADDR_ID = 8'h85;
  localparam logic [7:0] ID_VALUE = 8'h5C;

  logic [127:0][2:0] tsc_table;
  logic [127:0]      loaded;
  logic [7:0]        loaded_count;
  logic              valid_bit;
  logic [7:0]        diag_value;
  logic [7:0]        drops;
  logic [3:0]        drop_q;
  logic [3:0]        idle_q;

  logic              req_sync;
  logic              serve;
  logic              do_write;
  logic              tsc_access;
  logic [6:0]        entry;
  logic [7:0]        read_value;
  logic [1:0]        status_value;
  logic              valid_refused;
  logic [2:0]        drop_pulses;
  logic [8:0]        drop_sum;
  logic [7:0]        drop_base;

  // ring request
  sync_bit u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // The request fields were set in the ring domain before the toggle, and
  // they hold until the acknowledge is seen there. A ring reset leaves them
  // and the toggle as they are, and the core reset clears them with this
  // side.
  assign serve = req_sync ^ ack;
  assign do_write = serve & (req_op == OP_WRITE);
  assign tsc_access = ~req_addr[7];
  assign entry = req_addr[6:0];
  assign valid_refused = req_data[0] & ~loaded_count[7];

  // read data and status
  always_comb begin
    read_value = 8'h00;
    status_value = STATUS_DONE;
    if (tsc_access) begin
      read_value = {5'b00000, tsc_table[entry]};
    end else begin
      case (req_addr)
        ADDR_CONTROL: begin
          read_value = {7'b0000000, valid_bit};
          if (req_op == OP_WRITE && valid_refused) begin
            status_value = STATUS_REFUSED;
          end
        end
        ADDR_DIAG_LOAD: begin
          read_value = diag_value;
        end
        ADDR_DROPS: begin
          read_value = drops;
        end
        ADDR_STATUS: begin
          read_value = {1'b0, bist_passed, bist_done, bist_running, idle_q};
          if (req_op == OP_WRITE) begin
            status_value = STATUS_NO_REGISTER;
          end
        end
        ADDR_LOADED: begin
          read_value = loaded_count;
          if (req_op == OP_WRITE) begin
            status_value = STATUS_NO_REGISTER;
          end
        end
        ADDR_ID: begin
          read_value = ID_VALUE;
          if (req_op == OP_WRITE) begin
            status_value = STATUS_NO_REGISTER;
          end
        end
        default: begin
          status_value = STATUS_NO_REGISTER;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ans_data <= 8'h00;
      ans_status <= STATUS_DONE;
    end else if (serve) begin
      ack <= req_sync;
      ans_data <= (status_value == STATUS_NO_REGISTER) ? 8'h00 : read_value;
      ans_status <= status_value;
    end
  end

  // training-code table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsc_table <= '0;
      loaded <= '0;
    end else if (do_write && tsc_access) begin
      tsc_table[entry] <= req_data[2:0];
      loaded[entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_count <= 8'd0;
    end else if (do_write && tsc_access && !loaded[entry]) begin
      loaded_count <= loaded_count + 8'd1;
    end
  end

  assign tsc_code = tsc_table[tsc_index];

  // control and loading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bit <= 1'b0;
    end else if (do_write && req_addr == ADDR_CONTROL && !valid_refused) begin
      valid_bit <= req_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_value <= 8'h10;
    end else if (do_write && req_addr == ADDR_DIAG_LOAD) begin
      diag_value <= req_data;
    end
  end

  // drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 4'b0000;
    end else begin
      drop_q <= lane_drop;
    end
  end

  // A drop in the cycle of the clearing write is counted after the clear.
  assign drop_pulses = {2'b00, drop_q[0]} + {2'b00, drop_q[1]} + {2'b00, drop_q[2]} + {2'b00, drop_q[3]};
  assign drop_base = (do_write && req_addr == ADDR_DROPS) ? 8'h00 : drops;
  assign drop_sum = {1'b0, drop_base} + {6'b000000, drop_pulses};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 8'h00;
    end else begin
      drops <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
    end
  end

  // lane status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 4'b0000;
    end else begin
      idle_q <= lane_idle;
    end
  end

  assign table_valid = valid_bit;
  assign diag_load = diag_value;
  assign lanes_idle = idle_q;

endmodule
