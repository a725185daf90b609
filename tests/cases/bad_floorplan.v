module kangra_hds (mac_rx_tvalid, axi_awvalid, scan_in);
  input mac_rx_tvalid;
  output axi_awvalid;
  input [31:0] scan_in;
  fakeram_256x128 \u_staging_bank0  (
  );
  fakeram_256x128 \u_staging_bank1  (
  );
endmodule
