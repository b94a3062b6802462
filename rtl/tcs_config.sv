// Configuration registers. Packets arrive from intake in order, and every read answers on
// seq_rsp three cycles after intake decodes it.
module tcs_config #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,

  input  logic [6:0]  credit_level,
  input  logic [8:0]  free_tags,
  input  logic [5:0]  busy_count,
  input  logic        credit_overflow,

  output logic        issue_enable,
  output logic [6:0]  credit_limit,
  output logic        credit_load,
  output logic [6:0]  credit_load_value,

  output logic        seq_rsp_valid,
  output logic [31:0] seq_rsp_data
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CREDITS = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LEVELS = 8'h03;
  localparam logic [7:0] ADDR_ID = 8'h04;
  localparam logic [7:0] REVISION = 8'hA0;

  logic        command_valid_q;
  logic        command_write_q;
  logic [7:0]  command_address_q;
  logic [31:0] command_data_q;

  logic        enable_q;
  logic [6:0]  credits_q;
  logic        overflow_q;
  logic        write_control;
  logic        control_decoded;
  logic        write_credits;
  // B0b clears its flag on this decode, so the net keeps its name for the change to find.
  (* keep *) logic read_status;
  logic        credits_in_range;

  logic        read_valid_q;
  logic [31:0] read_data;
  logic [31:0] read_data_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_data_q;

  // STATUS[1] reads zero from a tie cell in A0. B0b rewires the tie cell's loads to its sticky
  // spurious-return flag, so the cell and the read path behind it must stay in the netlist.
  logic spurious_return;

  TIELOx1_ASAP7_75t_R u_spurious_tie (
    .L (spurious_return)
  );

  // Revision bits, one tie cell each, so that a later revision changes them in metal only
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : gen_revision
    if (REVISION[b]) begin : gen_high
      TIEHIx1_ASAP7_75t_R u_revision_tie (
        .H (revision[b])
      );
    end else begin : gen_low
      TIELOx1_ASAP7_75t_R u_revision_tie (
        .L (revision[b])
      );
    end
  end

  // Command stage

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      command_write_q <= config_write;
      command_address_q <= config_address;
      command_data_q <= config_data;
    end
  end

  // Registers

  assign credits_in_range = (command_data_q[31:0] >= 32'd2) & (command_data_q[31:0] <= 32'd64);
  assign write_control = command_valid_q & command_write_q & (command_address_q == ADDR_CONTROL);
  assign write_credits = command_valid_q & command_write_q & (command_address_q == ADDR_CREDITS)
                       & ~enable_q & (credit_level == credits_q) & credits_in_range;
  assign read_status = command_valid_q & ~command_write_q & (command_address_q == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      credits_q <= 7'd32;
      overflow_q <= 1'b0;
    end else begin
      if (write_control) begin
        enable_q <= command_data_q[0];
      end

      if (write_credits) begin
        credits_q <= command_data_q[6:0];
      end

      // an overflow in the cycle of the read stays set for the next read
      overflow_q <= (overflow_q & ~read_status) | credit_overflow;
    end
  end

  // Issue follows a CONTROL write from the cycle in which intake decodes it, two cycles before the
  // register holds it, so that only beats already under way leave after it. A gradient pair whose
  // first beat is sent then may still have to wait for a credit for its second.
  assign control_decoded = config_valid & config_write & (config_address == ADDR_CONTROL);
  assign issue_enable = control_decoded ? config_data[0] : (write_control ? command_data_q[0] : enable_q);
  assign credit_limit = credits_q;
  assign credit_load = write_credits;
  assign credit_load_value = command_data_q[6:0];

  // Read pipeline

  always_comb begin
    read_data = '0;
    case (command_address_q)
      ADDR_CONTROL: read_data[0] = enable_q;
      ADDR_CREDITS: read_data[6:0] = credits_q;
      ADDR_STATUS: read_data[1:0] = {spurious_return, overflow_q};
      ADDR_LEVELS: read_data = {2'b0, busy_count, 7'b0, free_tags, 1'b0, credit_level};
      ADDR_ID: read_data[15:0] = {revision, 8'(SLOTS)};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_data_q <= '0;
      rsp_valid_q <= 1'b0;
      rsp_data_q <= '0;
    end else begin
      read_valid_q <= command_valid_q & ~command_write_q;
      read_data_q <= read_data;
      rsp_valid_q <= read_valid_q;
      rsp_data_q <= read_data_q;
    end
  end

  assign seq_rsp_valid = rsp_valid_q;
  assign seq_rsp_data = rsp_data_q;

endmodule
