// Sizing parameters shared by every level
localparam integer NUM_VC = 4;   // virtual channels per port, 1 to 4
