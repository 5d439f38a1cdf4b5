# Bump feed points of boldo_sce (um), written by flow/boldo_sce/pdn.tcl
power.sources.VDD = [["M9", 50.060, 18.310], ["M9", 44.660, 18.310], ["M9", 39.260, 18.310], ["M9", 33.860, 18.310], ["M9", 98.660, 18.310], ["M9", 93.260, 18.310], ["M9", 87.860, 18.310], ["M9", 147.260, 18.310], ["M9", 141.860, 18.310], ["M9", 136.460, 18.310], ["M9", 195.860, 18.310], ["M9", 190.460, 18.310], ["M9", 185.060, 18.310], ["M9", 249.860, 18.310], ["M9", 244.460, 18.310], ["M9", 239.060, 18.310], ["M9", 233.660, 18.310], ["M9", 298.460, 18.310], ["M9", 293.060, 18.310], ["M9", 287.660, 18.310], ["M9", 347.060, 18.310], ["M9", 341.660, 18.310], ["M9", 336.260, 18.310], ["M9", 395.660, 18.310], ["M9", 390.260, 18.310], ["M9", 384.860, 18.310], ["M9", 449.660, 18.310], ["M9", 444.260, 18.310], ["M9", 438.860, 18.310], ["M9", 433.460, 18.310], ["M9", 498.260, 18.310], ["M9", 492.860, 18.310], ["M9", 487.460, 18.310], ["M9", 546.860, 18.310], ["M9", 541.460, 18.310], ["M9", 536.060, 18.310], ["M9", 595.460, 18.310], ["M9", 590.060, 18.310], ["M9", 584.660, 18.310], ["M9", 649.460, 18.310], ["M9", 644.060, 18.310], ["M9", 638.660, 18.310], ["M9", 633.260, 18.310], ["M9", 50.060, 68.310], ["M9", 44.660, 68.310], ["M9", 39.260, 68.310], ["M9", 33.860, 68.310], ["M9", 98.660, 68.310], ["M9", 93.260, 68.310], ["M9", 87.860, 68.310], ["M9", 147.260, 68.310], ["M9", 141.860, 68.310], ["M9", 136.460, 68.310], ["M9", 195.860, 68.310], ["M9", 190.460, 68.310], ["M9", 185.060, 68.310], ["M9", 249.860, 68.310], ["M9", 244.460, 68.310], ["M9", 239.060, 68.310], ["M9", 233.660, 68.310], ["M9", 298.460, 68.310], ["M9", 293.060, 68.310], ["M9", 287.660, 68.310], ["M9", 347.060, 68.310], ["M9", 341.660, 68.310], ["M9", 336.260, 68.310], ["M9", 395.660, 68.310], ["M9", 390.260, 68.310], ["M9", 384.860, 68.310], ["M9", 449.660, 68.310], ["M9", 444.260, 68.310], ["M9", 438.860, 68.310], ["M9", 433.460, 68.310], ["M9", 498.260, 68.310], ["M9", 492.860, 68.310], ["M9", 487.460, 68.310], ["M9", 546.860, 68.310], ["M9", 541.460, 68.310], ["M9", 536.060, 68.310], ["M9", 595.460, 68.310], ["M9", 590.060, 68.310], ["M9", 584.660, 68.310], ["M9", 649.460, 68.310], ["M9", 644.060, 68.310], ["M9", 638.660, 68.310], ["M9", 633.260, 68.310], ["M9", 50.060, 118.310], ["M9", 44.660, 118.310], ["M9", 39.260, 118.310], ["M9", 33.860, 118.310], ["M9", 98.660, 118.310], ["M9", 93.260, 118.310], ["M9", 87.860, 118.310], ["M9", 147.260, 118.310], ["M9", 141.860, 118.310], ["M9", 136.460, 118.310], ["M9", 195.860, 118.310], ["M9", 190.460, 118.310], ["M9", 185.060, 118.310], ["M9", 249.860, 118.310], ["M9", 244.460, 118.310], ["M9", 239.060, 118.310], ["M9", 233.660, 118.310], ["M9", 298.460, 118.310], ["M9", 293.060, 118.310], ["M9", 287.660, 118.310], ["M9", 347.060, 118.310], ["M9", 341.660, 118.310], ["M9", 336.260, 118.310], ["M9", 395.660, 118.310], ["M9", 390.260, 118.310], ["M9", 384.860, 118.310], ["M9", 449.660, 118.310], ["M9", 444.260, 118.310], ["M9", 438.860, 118.310], ["M9", 433.460, 118.310], ["M9", 498.260, 118.310], ["M9", 492.860, 118.310], ["M9", 487.460, 118.310], ["M9", 546.860, 118.310], ["M9", 541.460, 118.310], ["M9", 536.060, 118.310], ["M9", 595.460, 118.310], ["M9", 590.060, 118.310], ["M9", 584.660, 118.310], ["M9", 649.460, 118.310], ["M9", 644.060, 118.310], ["M9", 638.660, 118.310], ["M9", 633.260, 118.310]]
power.sources.VSS = [["M9", 20.360, 43.310], ["M9", 14.960, 43.310], ["M9", 9.560, 43.310], ["M9", 74.360, 43.310], ["M9", 68.960, 43.310], ["M9", 63.560, 43.310], ["M9", 58.160, 43.310], ["M9", 122.960, 43.310], ["M9", 117.560, 43.310], ["M9", 112.160, 43.310], ["M9", 171.560, 43.310], ["M9", 166.160, 43.310], ["M9", 160.760, 43.310], ["M9", 220.160, 43.310], ["M9", 214.760, 43.310], ["M9", 209.360, 43.310], ["M9", 274.160, 43.310], ["M9", 268.760, 43.310], ["M9", 263.360, 43.310], ["M9", 257.960, 43.310], ["M9", 322.760, 43.310], ["M9", 317.360, 43.310], ["M9", 311.960, 43.310], ["M9", 371.360, 43.310], ["M9", 365.960, 43.310], ["M9", 360.560, 43.310], ["M9", 419.960, 43.310], ["M9", 414.560, 43.310], ["M9", 409.160, 43.310], ["M9", 473.960, 43.310], ["M9", 468.560, 43.310], ["M9", 463.160, 43.310], ["M9", 457.760, 43.310], ["M9", 522.560, 43.310], ["M9", 517.160, 43.310], ["M9", 511.760, 43.310], ["M9", 571.160, 43.310], ["M9", 565.760, 43.310], ["M9", 560.360, 43.310], ["M9", 625.160, 43.310], ["M9", 619.760, 43.310], ["M9", 614.360, 43.310], ["M9", 608.960, 43.310], ["M9", 673.760, 43.310], ["M9", 668.360, 43.310], ["M9", 662.960, 43.310], ["M9", 20.360, 93.310], ["M9", 14.960, 93.310], ["M9", 9.560, 93.310], ["M9", 74.360, 93.310], ["M9", 68.960, 93.310], ["M9", 63.560, 93.310], ["M9", 58.160, 93.310], ["M9", 122.960, 93.310], ["M9", 117.560, 93.310], ["M9", 112.160, 93.310], ["M9", 171.560, 93.310], ["M9", 166.160, 93.310], ["M9", 160.760, 93.310], ["M9", 220.160, 93.310], ["M9", 214.760, 93.310], ["M9", 209.360, 93.310], ["M9", 274.160, 93.310], ["M9", 268.760, 93.310], ["M9", 263.360, 93.310], ["M9", 257.960, 93.310], ["M9", 322.760, 93.310], ["M9", 317.360, 93.310], ["M9", 311.960, 93.310], ["M9", 371.360, 93.310], ["M9", 365.960, 93.310], ["M9", 360.560, 93.310], ["M9", 419.960, 93.310], ["M9", 414.560, 93.310], ["M9", 409.160, 93.310], ["M9", 473.960, 93.310], ["M9", 468.560, 93.310], ["M9", 463.160, 93.310], ["M9", 457.760, 93.310], ["M9", 522.560, 93.310], ["M9", 517.160, 93.310], ["M9", 511.760, 93.310], ["M9", 571.160, 93.310], ["M9", 565.760, 93.310], ["M9", 560.360, 93.310], ["M9", 625.160, 93.310], ["M9", 619.760, 93.310], ["M9", 614.360, 93.310], ["M9", 608.960, 93.310], ["M9", 673.760, 93.310], ["M9", 668.360, 93.310], ["M9", 662.960, 93.310]]
