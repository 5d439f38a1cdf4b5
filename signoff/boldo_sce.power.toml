# Bump feed points of boldo_sce (um), written by flow/boldo_sce/pdn.tcl
power.sources.VDD = [["M9", 39.760, 18.310], ["M9", 93.760, 18.310], ["M9", 82.960, 18.310], ["M9", 147.760, 18.310], ["M9", 136.960, 18.310], ["M9", 190.960, 18.310], ["M9", 244.960, 18.310], ["M9", 234.160, 18.310], ["M9", 298.960, 18.310], ["M9", 288.160, 18.310], ["M9", 342.160, 18.310], ["M9", 396.160, 18.310], ["M9", 385.360, 18.310], ["M9", 450.160, 18.310], ["M9", 439.360, 18.310], ["M9", 493.360, 18.310], ["M9", 547.360, 18.310], ["M9", 536.560, 18.310], ["M9", 590.560, 18.310], ["M9", 644.560, 18.310], ["M9", 633.760, 18.310], ["M9", 39.760, 68.310], ["M9", 93.760, 68.310], ["M9", 82.960, 68.310], ["M9", 147.760, 68.310], ["M9", 136.960, 68.310], ["M9", 190.960, 68.310], ["M9", 244.960, 68.310], ["M9", 234.160, 68.310], ["M9", 298.960, 68.310], ["M9", 288.160, 68.310], ["M9", 342.160, 68.310], ["M9", 396.160, 68.310], ["M9", 385.360, 68.310], ["M9", 450.160, 68.310], ["M9", 439.360, 68.310], ["M9", 493.360, 68.310], ["M9", 547.360, 68.310], ["M9", 536.560, 68.310], ["M9", 590.560, 68.310], ["M9", 644.560, 68.310], ["M9", 633.760, 68.310], ["M9", 39.760, 118.310], ["M9", 93.760, 118.310], ["M9", 82.960, 118.310], ["M9", 147.760, 118.310], ["M9", 136.960, 118.310], ["M9", 190.960, 118.310], ["M9", 244.960, 118.310], ["M9", 234.160, 118.310], ["M9", 298.960, 118.310], ["M9", 288.160, 118.310], ["M9", 342.160, 118.310], ["M9", 396.160, 118.310], ["M9", 385.360, 118.310], ["M9", 450.160, 118.310], ["M9", 439.360, 118.310], ["M9", 493.360, 118.310], ["M9", 547.360, 118.310], ["M9", 536.560, 118.310], ["M9", 590.560, 118.310], ["M9", 644.560, 118.310], ["M9", 633.760, 118.310]]
power.sources.VSS = [["M9", 14.960, 43.310], ["M9", 68.960, 43.310], ["M9", 58.160, 43.310], ["M9", 122.960, 43.310], ["M9", 112.160, 43.310], ["M9", 166.160, 43.310], ["M9", 220.160, 43.310], ["M9", 209.360, 43.310], ["M9", 274.160, 43.310], ["M9", 263.360, 43.310], ["M9", 317.360, 43.310], ["M9", 371.360, 43.310], ["M9", 360.560, 43.310], ["M9", 414.560, 43.310], ["M9", 468.560, 43.310], ["M9", 457.760, 43.310], ["M9", 522.560, 43.310], ["M9", 511.760, 43.310], ["M9", 565.760, 43.310], ["M9", 619.760, 43.310], ["M9", 608.960, 43.310], ["M9", 673.760, 43.310], ["M9", 662.960, 43.310], ["M9", 14.960, 93.310], ["M9", 68.960, 93.310], ["M9", 58.160, 93.310], ["M9", 122.960, 93.310], ["M9", 112.160, 93.310], ["M9", 166.160, 93.310], ["M9", 220.160, 93.310], ["M9", 209.360, 93.310], ["M9", 274.160, 93.310], ["M9", 263.360, 93.310], ["M9", 317.360, 93.310], ["M9", 371.360, 93.310], ["M9", 360.560, 93.310], ["M9", 414.560, 93.310], ["M9", 468.560, 93.310], ["M9", 457.760, 93.310], ["M9", 522.560, 93.310], ["M9", 511.760, 93.310], ["M9", 565.760, 93.310], ["M9", 619.760, 93.310], ["M9", 608.960, 93.310], ["M9", 673.760, 93.310], ["M9", 662.960, 93.310]]
