# Bump feed points of boldo_sce (um), written by flow/boldo_sce/pdn.tcl
power.sources.VDD = [["M9", 28.460, 14.800], ["M9", 23.060, 14.800], ["M9", 17.660, 14.800], ["M9", 82.460, 14.800], ["M9", 77.060, 14.800], ["M9", 71.660, 14.800], ["M9", 66.260, 14.800], ["M9", 131.060, 14.800], ["M9", 125.660, 14.800], ["M9", 120.260, 14.800], ["M9", 179.660, 14.800], ["M9", 174.260, 14.800], ["M9", 168.860, 14.800], ["M9", 228.260, 14.800], ["M9", 222.860, 14.800], ["M9", 217.460, 14.800], ["M9", 282.260, 14.800], ["M9", 276.860, 14.800], ["M9", 271.460, 14.800], ["M9", 266.060, 14.800], ["M9", 330.860, 14.800], ["M9", 325.460, 14.800], ["M9", 320.060, 14.800], ["M9", 379.460, 14.800], ["M9", 374.060, 14.800], ["M9", 368.660, 14.800], ["M9", 428.060, 14.800], ["M9", 422.660, 14.800], ["M9", 417.260, 14.800], ["M9", 482.060, 14.800], ["M9", 476.660, 14.800], ["M9", 471.260, 14.800], ["M9", 465.860, 14.800], ["M9", 530.660, 14.800], ["M9", 525.260, 14.800], ["M9", 519.860, 14.800], ["M9", 579.260, 14.800], ["M9", 573.860, 14.800], ["M9", 568.460, 14.800], ["M9", 627.860, 14.800], ["M9", 622.460, 14.800], ["M9", 617.060, 14.800], ["M9", 28.460, 64.800], ["M9", 23.060, 64.800], ["M9", 17.660, 64.800], ["M9", 82.460, 64.800], ["M9", 77.060, 64.800], ["M9", 71.660, 64.800], ["M9", 66.260, 64.800], ["M9", 131.060, 64.800], ["M9", 125.660, 64.800], ["M9", 120.260, 64.800], ["M9", 179.660, 64.800], ["M9", 174.260, 64.800], ["M9", 168.860, 64.800], ["M9", 228.260, 64.800], ["M9", 222.860, 64.800], ["M9", 217.460, 64.800], ["M9", 282.260, 64.800], ["M9", 276.860, 64.800], ["M9", 271.460, 64.800], ["M9", 266.060, 64.800], ["M9", 330.860, 64.800], ["M9", 325.460, 64.800], ["M9", 320.060, 64.800], ["M9", 379.460, 64.800], ["M9", 374.060, 64.800], ["M9", 368.660, 64.800], ["M9", 428.060, 64.800], ["M9", 422.660, 64.800], ["M9", 417.260, 64.800], ["M9", 482.060, 64.800], ["M9", 476.660, 64.800], ["M9", 471.260, 64.800], ["M9", 465.860, 64.800], ["M9", 530.660, 64.800], ["M9", 525.260, 64.800], ["M9", 519.860, 64.800], ["M9", 579.260, 64.800], ["M9", 573.860, 64.800], ["M9", 568.460, 64.800], ["M9", 627.860, 64.800], ["M9", 622.460, 64.800], ["M9", 617.060, 64.800], ["M9", 28.460, 114.800], ["M9", 23.060, 114.800], ["M9", 17.660, 114.800], ["M9", 82.460, 114.800], ["M9", 77.060, 114.800], ["M9", 71.660, 114.800], ["M9", 66.260, 114.800], ["M9", 131.060, 114.800], ["M9", 125.660, 114.800], ["M9", 120.260, 114.800], ["M9", 179.660, 114.800], ["M9", 174.260, 114.800], ["M9", 168.860, 114.800], ["M9", 228.260, 114.800], ["M9", 222.860, 114.800], ["M9", 217.460, 114.800], ["M9", 282.260, 114.800], ["M9", 276.860, 114.800], ["M9", 271.460, 114.800], ["M9", 266.060, 114.800], ["M9", 330.860, 114.800], ["M9", 325.460, 114.800], ["M9", 320.060, 114.800], ["M9", 379.460, 114.800], ["M9", 374.060, 114.800], ["M9", 368.660, 114.800], ["M9", 428.060, 114.800], ["M9", 422.660, 114.800], ["M9", 417.260, 114.800], ["M9", 482.060, 114.800], ["M9", 476.660, 114.800], ["M9", 471.260, 114.800], ["M9", 465.860, 114.800], ["M9", 530.660, 114.800], ["M9", 525.260, 114.800], ["M9", 519.860, 114.800], ["M9", 579.260, 114.800], ["M9", 573.860, 114.800], ["M9", 568.460, 114.800], ["M9", 627.860, 114.800], ["M9", 622.460, 114.800], ["M9", 617.060, 114.800]]
power.sources.VSS = [["M9", 52.760, 39.800], ["M9", 47.360, 39.800], ["M9", 41.960, 39.800], ["M9", 106.760, 39.800], ["M9", 101.360, 39.800], ["M9", 95.960, 39.800], ["M9", 90.560, 39.800], ["M9", 155.360, 39.800], ["M9", 149.960, 39.800], ["M9", 144.560, 39.800], ["M9", 203.960, 39.800], ["M9", 198.560, 39.800], ["M9", 193.160, 39.800], ["M9", 252.560, 39.800], ["M9", 247.160, 39.800], ["M9", 241.760, 39.800], ["M9", 306.560, 39.800], ["M9", 301.160, 39.800], ["M9", 295.760, 39.800], ["M9", 290.360, 39.800], ["M9", 355.160, 39.800], ["M9", 349.760, 39.800], ["M9", 344.360, 39.800], ["M9", 403.760, 39.800], ["M9", 398.360, 39.800], ["M9", 392.960, 39.800], ["M9", 457.760, 39.800], ["M9", 452.360, 39.800], ["M9", 446.960, 39.800], ["M9", 441.560, 39.800], ["M9", 506.360, 39.800], ["M9", 500.960, 39.800], ["M9", 495.560, 39.800], ["M9", 554.960, 39.800], ["M9", 549.560, 39.800], ["M9", 544.160, 39.800], ["M9", 603.560, 39.800], ["M9", 598.160, 39.800], ["M9", 592.760, 39.800], ["M9", 52.760, 89.800], ["M9", 47.360, 89.800], ["M9", 41.960, 89.800], ["M9", 106.760, 89.800], ["M9", 101.360, 89.800], ["M9", 95.960, 89.800], ["M9", 90.560, 89.800], ["M9", 155.360, 89.800], ["M9", 149.960, 89.800], ["M9", 144.560, 89.800], ["M9", 203.960, 89.800], ["M9", 198.560, 89.800], ["M9", 193.160, 89.800], ["M9", 252.560, 89.800], ["M9", 247.160, 89.800], ["M9", 241.760, 89.800], ["M9", 306.560, 89.800], ["M9", 301.160, 89.800], ["M9", 295.760, 89.800], ["M9", 290.360, 89.800], ["M9", 355.160, 89.800], ["M9", 349.760, 89.800], ["M9", 344.360, 89.800], ["M9", 403.760, 89.800], ["M9", 398.360, 89.800], ["M9", 392.960, 89.800], ["M9", 457.760, 89.800], ["M9", 452.360, 89.800], ["M9", 446.960, 89.800], ["M9", 441.560, 89.800], ["M9", 506.360, 89.800], ["M9", 500.960, 89.800], ["M9", 495.560, 89.800], ["M9", 554.960, 89.800], ["M9", 549.560, 89.800], ["M9", 544.160, 89.800], ["M9", 603.560, 89.800], ["M9", 598.160, 89.800], ["M9", 592.760, 89.800]]
