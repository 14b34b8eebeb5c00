// Configuration ring node

module ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'hCA
) (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic [607:0] cfg,
  input  logic [15:0]  dropped,
  input  logic [31:0]  visits,
  input  logic [63:0]  chain_valid,
  input  logic [31:0]  rejected,
  output logic         rb_req,
  output logic [5:0]   rb_chain,
  input  logic         rb_ack,
  input  logic         rb_valid,
  input  logic [511:0] rb_data
);

  logic [7:0]   read_address;
  logic [31:0]  read_data;
  logic [2:0]   read_code;
  logic         write_strobe;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic [2:0]   write_code;
  logic         packet_active;
  logic [577:0] config_bits;
  logic         core_up;
  logic         cfg_req_ring;
  logic         cfg_req_core;
  logic         cfg_done_core;
  logic         cfg_done_ring;
  logic         status_req_ring;
  logic         status_req_core;
  logic         status_done_core;
  logic         status_done_ring;
  logic         status_ok;
  logic         status_copy_valid;
  logic [143:0] status_data;
  logic         rb_req_ring;
  logic         rb_req_core;
  logic [5:0]   rb_chain_ring;
  logic         rb_done_core;
  logic         rb_done_ring;
  logic         rb_ok;

  ring_frame #(.NODE_ADDRESS(NODE_ADDRESS)) u_frame (
    .clk           (clk_ring),
    .rst           (rst_ring),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_code     (read_code),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .write_code    (write_code),
    .packet_active (packet_active)
  );

  ring_regs u_regs (
    .clk              (clk_ring),
    .rst              (rst_ring),
    .scan_en          (scan_en),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_code        (read_code),
    .write_strobe     (write_strobe),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_code       (write_code),
    .packet_active    (packet_active),
    .core_up          (core_up),
    .config_bits      (config_bits),
    .cfg_req          (cfg_req_ring),
    .cfg_done         (cfg_done_ring),
    .status_req       (status_req_ring),
    .status_done      (status_done_ring),
    .status_ok        (status_ok),
    .status_copy_valid(status_copy_valid),
    .status_data      (status_data),
    .rb_req           (rb_req_ring),
    .rb_chain         (rb_chain_ring),
    .rb_done          (rb_done_ring),
    .rb_ok            (rb_ok),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data)
  );

  // Synchronize the request levels into the core domain
  cal_sync #(.WIDTH(3), .STAGES(2)) u_sync_core (
    .clk(clk_core),
    .d  ({cfg_req_ring, status_req_ring, rb_req_ring}),
    .q  ({cfg_req_core, status_req_core, rb_req_core})
  );

  // Synchronize the answers and the core status into the ring domain
  cal_sync #(.WIDTH(4), .STAGES(2)) u_sync_ring (
    .clk(clk_ring),
    .d  ({cfg_done_core, status_done_core, rb_done_core, core_ready}),
    .q  ({cfg_done_ring, status_done_ring, rb_done_ring, core_up})
  );

  ring_core_port u_core_port (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req_core),
    .config_bits      (config_bits),
    .cfg_done         (cfg_done_core),
    .cfg              (cfg),
    .status_req       (status_req_core),
    .status_done      (status_done_core),
    .status_ok        (status_ok),
    .status_copy_valid(status_copy_valid),
    .status_data      (status_data),
    .dropped          (dropped),
    .visits           (visits),
    .chain_valid      (chain_valid),
    .rejected         (rejected),
    .rb_req_ring      (rb_req_core),
    .rb_chain_ring    (rb_chain_ring),
    .rb_done          (rb_done_core),
    .rb_ok            (rb_ok),
    .rb_req           (rb_req),
    .rb_chain         (rb_chain),
    .rb_ack           (rb_ack)
  );

endmodule
