module merestone_xbar import merestone_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  input  logic [7:0] ingress_valid,
  input  logic [7:0] ingress_start,
  input  logic [255:0] ingress_data,
  output logic [7:0] egress_valid,
  output logic [7:0] egress_start,
  output logic [255:0] egress_data,

  input  logic [127:0] bypass_in,
  output logic [127:0] bypass_out,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int GROUPS = 2;
  localparam int GROUP_PORTS = 4;

  // reset pipelines
  logic [GROUPS-1:0] group_reset_n;
  logic core_reset_n;
  logic egress_reset_n;
  logic bypass_reset_n;
  logic csr_reset_n;
  logic csr_axi_reset_n;
  logic axi_reset_n;

  reset_pipeline u_reset_group0 (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(group_reset_n[0])
  );

  reset_pipeline u_reset_group1 (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(group_reset_n[1])
  );

  reset_pipeline u_reset_core (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_pipeline u_reset_egress (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(egress_reset_n)
  );

  reset_pipeline u_reset_bypass (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(bypass_reset_n)
  );

  reset_pipeline u_reset_csr (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(csr_reset_n)
  );

  // axi_rst_n is sampled on clk as well, so that csr drops its access state
  reset_pipeline u_reset_csr_axi (
    .clk(clk),
    .reset_n_in(axi_rst_n),
    .reset_n_out(csr_axi_reset_n)
  );

  reset_pipeline u_reset_axi (
    .clk(axi_clk),
    .reset_n_in(axi_rst_n),
    .reset_n_out(axi_reset_n)
  );

  // slot timing
  logic [3:0] slot_phase;
  logic [2:0] slot_number;

  slot_timer u_slot_timer (
    .clk(clk),
    .reset_n(core_reset_n),
    .slot_phase(slot_phase),
    .slot_number(slot_number)
  );

  // configuration
  logic [CLASSES-1:0][6:0] class_limit;
  logic [3:0] alpha;
  logic [3:0] delta;
  logic [GROUPS-1:0] sweep_done;
  logic [PORTS-1:0] in_sync;

  // counter events
  logic [PORTS-1:0] cell_counted;
  cell_outcome_t [PORTS-1:0] cell_outcome;
  logic [PORTS-1:0] start_rejected;
  logic [PORTS-1:0] cell_sent;

  // table port requests
  logic [PORTS-1:0] lookup_request;
  logic [PORTS-1:0][VCN_BITS-1:0] lookup_vcn;
  logic [PORTS-1:0] lookup_grant;
  logic [PORTS-1:0] lookup_valid;
  logic [GROUPS-1:0][TABLE_ENTRY_BITS-1:0] lookup_entry;
  logic [GROUPS-1:0] table_request;
  logic table_write;
  logic [TABLE_ADDRESS_BITS-1:0] table_index;
  logic [TABLE_ENTRY_BITS-1:0] table_write_data;
  logic [GROUPS-1:0] table_grant;
  logic [GROUPS-1:0] table_read_valid;

  // queue interface
  logic [PORTS-1:0] take_request;
  logic [PORTS-1:0] take_class;
  logic [PORTS-1:0][PORTS-1:0] take_bitmap;
  logic [PORTS-1:0][2:0] take_first_slot;
  logic [PORTS-1:0] take_grant;
  logic [PORTS-1:0][SLOT_INDEX_BITS-1:0] take_slot;
  logic [PORTS-1:0] cancel_request;
  logic [PORTS-1:0][SLOT_INDEX_BITS-1:0] cancel_slot;
  logic [PORTS-1:0] write_enable;
  logic [PORTS-1:0][QUEUE_ADDRESS_BITS-1:0] write_address;
  logic [PORTS-1:0][QUEUE_DATA_BITS-1:0] write_data;
  logic [PORTS-1:0] lane_valid;
  logic [PORTS-1:0] lane_start;
  logic [PORTS-1:0][WORD_BITS-1:0] lane_data;

  // ingress
  for (genvar n = 0; n < PORTS; n++) begin : g_input
    ingress u_ingress (
      .clk(clk),
      .reset_n(group_reset_n[n / GROUP_PORTS]),
      .slot_phase(slot_phase),
      .slot_number(slot_number),
      .sweep_done(sweep_done[n / GROUP_PORTS]),
      .alpha(alpha),
      .delta(delta),
      .port_valid(ingress_valid[n]),
      .port_start(ingress_start[n]),
      .port_data(ingress_data[WORD_BITS*n +: WORD_BITS]),
      .lookup_request(lookup_request[n]),
      .lookup_vcn(lookup_vcn[n]),
      .lookup_grant(lookup_grant[n]),
      .lookup_valid(lookup_valid[n]),
      .lookup_entry(lookup_entry[n / GROUP_PORTS]),
      .take_request(take_request[n]),
      .take_class(take_class[n]),
      .take_bitmap(take_bitmap[n]),
      .take_first_slot(take_first_slot[n]),
      .take_grant(take_grant[n]),
      .take_slot(take_slot[n]),
      .cancel_request(cancel_request[n]),
      .cancel_slot(cancel_slot[n]),
      .write_enable(write_enable[n]),
      .write_address(write_address[n]),
      .write_data(write_data[n]),
      .in_sync(in_sync[n]),
      .cell_counted(cell_counted[n]),
      .cell_outcome(cell_outcome[n]),
      .start_rejected(start_rejected[n])
    );
  end

  // routing-tag tables
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    route_table u_table (
      .clk(clk),
      .reset_n(group_reset_n[g]),
      .lookup_request(lookup_request[GROUP_PORTS*g +: GROUP_PORTS]),
      .lookup_vcn(lookup_vcn[GROUP_PORTS*g +: GROUP_PORTS]),
      .lookup_grant(lookup_grant[GROUP_PORTS*g +: GROUP_PORTS]),
      .lookup_valid(lookup_valid[GROUP_PORTS*g +: GROUP_PORTS]),
      .lookup_entry(lookup_entry[g]),
      .access_request(table_request[g]),
      .access_write(table_write),
      .access_index(table_index),
      .access_write_data(table_write_data),
      .access_grant(table_grant[g]),
      .access_read_valid(table_read_valid[g]),
      .sweep_done(sweep_done[g])
    );
  end

  // queues, ring and crossbar
  switch_core u_core (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .slot_phase(slot_phase),
    .slot_number(slot_number),
    .class_limit(class_limit),
    .take_request(take_request),
    .take_class(take_class),
    .take_bitmap(take_bitmap),
    .take_first_slot(take_first_slot),
    .take_grant(take_grant),
    .take_slot(take_slot),
    .cancel_request(cancel_request),
    .cancel_slot(cancel_slot),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_data(lane_data)
  );

  // egress
  for (genvar n = 0; n < PORTS; n++) begin : g_output
    egress u_egress (
      .clk(clk),
      .reset_n(egress_reset_n),
      .lane_valid(lane_valid[n]),
      .lane_start(lane_start[n]),
      .lane_data(lane_data[n]),
      .port_valid(egress_valid[n]),
      .port_start(egress_start[n]),
      .port_data(egress_data[WORD_BITS*n +: WORD_BITS]),
      .cell_sent(cell_sent[n])
    );
  end

  bypass_pipe u_bypass (
    .clk(clk),
    .reset_n(bypass_reset_n),
    .scan_en(scan_en),
    .bypass_in(bypass_in),
    .bypass_out(bypass_out)
  );

  // register access
  logic access_request;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic access_strobe_full;
  logic access_response;
  logic [1:0] access_response_code;
  logic [31:0] access_read_data;
  logic access_busy;
  logic core_ready;

  axi_slave u_axi (
    .clk(axi_clk),
    .reset_n(axi_reset_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe_full(access_strobe_full),
    .access_response(access_response),
    .access_response_code(access_response_code),
    .access_read_data(access_read_data),
    .access_busy(access_busy),
    .core_ready(core_ready)
  );

  csr u_csr (
    .clk(clk),
    .reset_n(csr_reset_n),
    .axi_reset_n(csr_axi_reset_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe_full(access_strobe_full),
    .access_response(access_response),
    .access_response_code(access_response_code),
    .access_read_data(access_read_data),
    .access_busy(access_busy),
    .core_ready(core_ready),
    .class_limit(class_limit),
    .alpha(alpha),
    .delta(delta),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_valid(table_read_valid),
    .table_read_data(lookup_entry),
    .sweep_done(sweep_done),
    .in_sync(in_sync),
    .cell_counted_event(cell_counted),
    .cell_outcome_event(cell_outcome),
    .start_rejected_event(start_rejected),
    .cell_sent_event(cell_sent)
  );

  assign scan_out = '0;

endmodule
