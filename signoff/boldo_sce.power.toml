# Bump feed points of boldo_sce (um), written by flow/boldo_sce/bumps.tcl
power.sources.VDD = [["M9", 28.460, 7.600], ["M9", 28.460, 11.200], ["M9", 28.460, 14.800], ["M9", 28.460, 18.400], ["M9", 28.460, 22.000], ["M9", 23.060, 7.600], ["M9", 23.060, 11.200], ["M9", 23.060, 14.800], ["M9", 23.060, 18.400], ["M9", 23.060, 22.000], ["M9", 17.660, 7.600], ["M9", 17.660, 11.200], ["M9", 17.660, 14.800], ["M9", 17.660, 18.400], ["M9", 17.660, 22.000], ["M9", 82.460, 7.600], ["M9", 82.460, 11.200], ["M9", 82.460, 14.800], ["M9", 82.460, 18.400], ["M9", 82.460, 22.000], ["M9", 77.060, 7.600], ["M9", 77.060, 11.200], ["M9", 77.060, 14.800], ["M9", 77.060, 18.400], ["M9", 77.060, 22.000], ["M9", 71.660, 7.600], ["M9", 71.660, 11.200], ["M9", 71.660, 14.800], ["M9", 71.660, 18.400], ["M9", 71.660, 22.000], ["M9", 66.260, 7.600], ["M9", 66.260, 11.200], ["M9", 66.260, 14.800], ["M9", 66.260, 18.400], ["M9", 66.260, 22.000], ["M9", 131.060, 7.600], ["M9", 131.060, 11.200], ["M9", 131.060, 14.800], ["M9", 131.060, 18.400], ["M9", 131.060, 22.000], ["M9", 125.660, 7.600], ["M9", 125.660, 11.200], ["M9", 125.660, 14.800], ["M9", 125.660, 18.400], ["M9", 125.660, 22.000], ["M9", 120.260, 7.600], ["M9", 120.260, 11.200], ["M9", 120.260, 14.800], ["M9", 120.260, 18.400], ["M9", 120.260, 22.000], ["M9", 179.660, 7.600], ["M9", 179.660, 11.200], ["M9", 179.660, 14.800], ["M9", 179.660, 18.400], ["M9", 179.660, 22.000], ["M9", 174.260, 7.600], ["M9", 174.260, 11.200], ["M9", 174.260, 14.800], ["M9", 174.260, 18.400], ["M9", 174.260, 22.000], ["M9", 168.860, 7.600], ["M9", 168.860, 11.200], ["M9", 168.860, 14.800], ["M9", 168.860, 18.400], ["M9", 168.860, 22.000], ["M9", 228.260, 7.600], ["M9", 228.260, 11.200], ["M9", 228.260, 14.800], ["M9", 228.260, 18.400], ["M9", 228.260, 22.000], ["M9", 222.860, 7.600], ["M9", 222.860, 11.200], ["M9", 222.860, 14.800], ["M9", 222.860, 18.400], ["M9", 222.860, 22.000], ["M9", 217.460, 7.600], ["M9", 217.460, 11.200], ["M9", 217.460, 14.800], ["M9", 217.460, 18.400], ["M9", 217.460, 22.000], ["M9", 282.260, 7.600], ["M9", 282.260, 11.200], ["M9", 282.260, 14.800], ["M9", 282.260, 18.400], ["M9", 282.260, 22.000], ["M9", 276.860, 7.600], ["M9", 276.860, 11.200], ["M9", 276.860, 14.800], ["M9", 276.860, 18.400], ["M9", 276.860, 22.000], ["M9", 271.460, 7.600], ["M9", 271.460, 11.200], ["M9", 271.460, 14.800], ["M9", 271.460, 18.400], ["M9", 271.460, 22.000], ["M9", 266.060, 7.600], ["M9", 266.060, 11.200], ["M9", 266.060, 14.800], ["M9", 266.060, 18.400], ["M9", 266.060, 22.000], ["M9", 330.860, 7.600], ["M9", 330.860, 11.200], ["M9", 330.860, 14.800], ["M9", 330.860, 18.400], ["M9", 330.860, 22.000], ["M9", 325.460, 7.600], ["M9", 325.460, 11.200], ["M9", 325.460, 14.800], ["M9", 325.460, 18.400], ["M9", 325.460, 22.000], ["M9", 320.060, 7.600], ["M9", 320.060, 11.200], ["M9", 320.060, 14.800], ["M9", 320.060, 18.400], ["M9", 320.060, 22.000], ["M9", 379.460, 7.600], ["M9", 379.460, 11.200], ["M9", 379.460, 14.800], ["M9", 379.460, 18.400], ["M9", 379.460, 22.000], ["M9", 374.060, 7.600], ["M9", 374.060, 11.200], ["M9", 374.060, 14.800], ["M9", 374.060, 18.400], ["M9", 374.060, 22.000], ["M9", 368.660, 7.600], ["M9", 368.660, 11.200], ["M9", 368.660, 14.800], ["M9", 368.660, 18.400], ["M9", 368.660, 22.000], ["M9", 428.060, 7.600], ["M9", 428.060, 11.200], ["M9", 428.060, 14.800], ["M9", 428.060, 18.400], ["M9", 428.060, 22.000], ["M9", 422.660, 7.600], ["M9", 422.660, 11.200], ["M9", 422.660, 14.800], ["M9", 422.660, 18.400], ["M9", 422.660, 22.000], ["M9", 417.260, 7.600], ["M9", 417.260, 11.200], ["M9", 417.260, 14.800], ["M9", 417.260, 18.400], ["M9", 417.260, 22.000], ["M9", 482.060, 7.600], ["M9", 482.060, 11.200], ["M9", 482.060, 14.800], ["M9", 482.060, 18.400], ["M9", 482.060, 22.000], ["M9", 476.660, 7.600], ["M9", 476.660, 11.200], ["M9", 476.660, 14.800], ["M9", 476.660, 18.400], ["M9", 476.660, 22.000], ["M9", 471.260, 7.600], ["M9", 471.260, 11.200], ["M9", 471.260, 14.800], ["M9", 471.260, 18.400], ["M9", 471.260, 22.000], ["M9", 465.860, 7.600], ["M9", 465.860, 11.200], ["M9", 465.860, 14.800], ["M9", 465.860, 18.400], ["M9", 465.860, 22.000], ["M9", 530.660, 7.600], ["M9", 530.660, 11.200], ["M9", 530.660, 14.800], ["M9", 530.660, 18.400], ["M9", 530.660, 22.000], ["M9", 525.260, 7.600], ["M9", 525.260, 11.200], ["M9", 525.260, 14.800], ["M9", 525.260, 18.400], ["M9", 525.260, 22.000], ["M9", 519.860, 7.600], ["M9", 519.860, 11.200], ["M9", 519.860, 14.800], ["M9", 519.860, 18.400], ["M9", 519.860, 22.000], ["M9", 579.260, 7.600], ["M9", 579.260, 11.200], ["M9", 579.260, 14.800], ["M9", 579.260, 18.400], ["M9", 579.260, 22.000], ["M9", 573.860, 7.600], ["M9", 573.860, 11.200], ["M9", 573.860, 14.800], ["M9", 573.860, 18.400], ["M9", 573.860, 22.000], ["M9", 568.460, 7.600], ["M9", 568.460, 11.200], ["M9", 568.460, 14.800], ["M9", 568.460, 18.400], ["M9", 568.460, 22.000], ["M9", 627.860, 7.600], ["M9", 627.860, 11.200], ["M9", 627.860, 14.800], ["M9", 627.860, 18.400], ["M9", 627.860, 22.000], ["M9", 622.460, 7.600], ["M9", 622.460, 11.200], ["M9", 622.460, 14.800], ["M9", 622.460, 18.400], ["M9", 622.460, 22.000], ["M9", 617.060, 7.600], ["M9", 617.060, 11.200], ["M9", 617.060, 14.800], ["M9", 617.060, 18.400], ["M9", 617.060, 22.000], ["M9", 28.460, 57.600], ["M9", 28.460, 61.200], ["M9", 28.460, 64.800], ["M9", 28.460, 68.400], ["M9", 28.460, 72.000], ["M9", 23.060, 57.600], ["M9", 23.060, 61.200], ["M9", 23.060, 64.800], ["M9", 23.060, 68.400], ["M9", 23.060, 72.000], ["M9", 17.660, 57.600], ["M9", 17.660, 61.200], ["M9", 17.660, 64.800], ["M9", 17.660, 68.400], ["M9", 17.660, 72.000], ["M9", 82.460, 57.600], ["M9", 82.460, 61.200], ["M9", 82.460, 64.800], ["M9", 82.460, 68.400], ["M9", 82.460, 72.000], ["M9", 77.060, 57.600], ["M9", 77.060, 61.200], ["M9", 77.060, 64.800], ["M9", 77.060, 68.400], ["M9", 77.060, 72.000], ["M9", 71.660, 57.600], ["M9", 71.660, 61.200], ["M9", 71.660, 64.800], ["M9", 71.660, 68.400], ["M9", 71.660, 72.000], ["M9", 66.260, 57.600], ["M9", 66.260, 61.200], ["M9", 66.260, 64.800], ["M9", 66.260, 68.400], ["M9", 66.260, 72.000], ["M9", 131.060, 57.600], ["M9", 131.060, 61.200], ["M9", 131.060, 64.800], ["M9", 131.060, 68.400], ["M9", 131.060, 72.000], ["M9", 125.660, 57.600], ["M9", 125.660, 61.200], ["M9", 125.660, 64.800], ["M9", 125.660, 68.400], ["M9", 125.660, 72.000], ["M9", 120.260, 57.600], ["M9", 120.260, 61.200], ["M9", 120.260, 64.800], ["M9", 120.260, 68.400], ["M9", 120.260, 72.000], ["M9", 179.660, 57.600], ["M9", 179.660, 61.200], ["M9", 179.660, 64.800], ["M9", 179.660, 68.400], ["M9", 179.660, 72.000], ["M9", 174.260, 57.600], ["M9", 174.260, 61.200], ["M9", 174.260, 64.800], ["M9", 174.260, 68.400], ["M9", 174.260, 72.000], ["M9", 168.860, 57.600], ["M9", 168.860, 61.200], ["M9", 168.860, 64.800], ["M9", 168.860, 68.400], ["M9", 168.860, 72.000], ["M9", 228.260, 57.600], ["M9", 228.260, 61.200], ["M9", 228.260, 64.800], ["M9", 228.260, 68.400], ["M9", 228.260, 72.000], ["M9", 222.860, 57.600], ["M9", 222.860, 61.200], ["M9", 222.860, 64.800], ["M9", 222.860, 68.400], ["M9", 222.860, 72.000], ["M9", 217.460, 57.600], ["M9", 217.460, 61.200], ["M9", 217.460, 64.800], ["M9", 217.460, 68.400], ["M9", 217.460, 72.000], ["M9", 282.260, 57.600], ["M9", 282.260, 61.200], ["M9", 282.260, 64.800], ["M9", 282.260, 68.400], ["M9", 282.260, 72.000], ["M9", 276.860, 57.600], ["M9", 276.860, 61.200], ["M9", 276.860, 64.800], ["M9", 276.860, 68.400], ["M9", 276.860, 72.000], ["M9", 271.460, 57.600], ["M9", 271.460, 61.200], ["M9", 271.460, 64.800], ["M9", 271.460, 68.400], ["M9", 271.460, 72.000], ["M9", 266.060, 57.600], ["M9", 266.060, 61.200], ["M9", 266.060, 64.800], ["M9", 266.060, 68.400], ["M9", 266.060, 72.000], ["M9", 330.860, 57.600], ["M9", 330.860, 61.200], ["M9", 330.860, 64.800], ["M9", 330.860, 68.400], ["M9", 330.860, 72.000], ["M9", 325.460, 57.600], ["M9", 325.460, 61.200], ["M9", 325.460, 64.800], ["M9", 325.460, 68.400], ["M9", 325.460, 72.000], ["M9", 320.060, 57.600], ["M9", 320.060, 61.200], ["M9", 320.060, 64.800], ["M9", 320.060, 68.400], ["M9", 320.060, 72.000], ["M9", 379.460, 57.600], ["M9", 379.460, 61.200], ["M9", 379.460, 64.800], ["M9", 379.460, 68.400], ["M9", 379.460, 72.000], ["M9", 374.060, 57.600], ["M9", 374.060, 61.200], ["M9", 374.060, 64.800], ["M9", 374.060, 68.400], ["M9", 374.060, 72.000], ["M9", 368.660, 57.600], ["M9", 368.660, 61.200], ["M9", 368.660, 64.800], ["M9", 368.660, 68.400], ["M9", 368.660, 72.000], ["M9", 428.060, 57.600], ["M9", 428.060, 61.200], ["M9", 428.060, 64.800], ["M9", 428.060, 68.400], ["M9", 428.060, 72.000], ["M9", 422.660, 57.600], ["M9", 422.660, 61.200], ["M9", 422.660, 64.800], ["M9", 422.660, 68.400], ["M9", 422.660, 72.000], ["M9", 417.260, 57.600], ["M9", 417.260, 61.200], ["M9", 417.260, 64.800], ["M9", 417.260, 68.400], ["M9", 417.260, 72.000], ["M9", 482.060, 57.600], ["M9", 482.060, 61.200], ["M9", 482.060, 64.800], ["M9", 482.060, 68.400], ["M9", 482.060, 72.000], ["M9", 476.660, 57.600], ["M9", 476.660, 61.200], ["M9", 476.660, 64.800], ["M9", 476.660, 68.400], ["M9", 476.660, 72.000], ["M9", 471.260, 57.600], ["M9", 471.260, 61.200], ["M9", 471.260, 64.800], ["M9", 471.260, 68.400], ["M9", 471.260, 72.000], ["M9", 465.860, 57.600], ["M9", 465.860, 61.200], ["M9", 465.860, 64.800], ["M9", 465.860, 68.400], ["M9", 465.860, 72.000], ["M9", 530.660, 57.600], ["M9", 530.660, 61.200], ["M9", 530.660, 64.800], ["M9", 530.660, 68.400], ["M9", 530.660, 72.000], ["M9", 525.260, 57.600], ["M9", 525.260, 61.200], ["M9", 525.260, 64.800], ["M9", 525.260, 68.400], ["M9", 525.260, 72.000], ["M9", 519.860, 57.600], ["M9", 519.860, 61.200], ["M9", 519.860, 64.800], ["M9", 519.860, 68.400], ["M9", 519.860, 72.000], ["M9", 579.260, 57.600], ["M9", 579.260, 61.200], ["M9", 579.260, 64.800], ["M9", 579.260, 68.400], ["M9", 579.260, 72.000], ["M9", 573.860, 57.600], ["M9", 573.860, 61.200], ["M9", 573.860, 64.800], ["M9", 573.860, 68.400], ["M9", 573.860, 72.000], ["M9", 568.460, 57.600], ["M9", 568.460, 61.200], ["M9", 568.460, 64.800], ["M9", 568.460, 68.400], ["M9", 568.460, 72.000], ["M9", 627.860, 57.600], ["M9", 627.860, 61.200], ["M9", 627.860, 64.800], ["M9", 627.860, 68.400], ["M9", 627.860, 72.000], ["M9", 622.460, 57.600], ["M9", 622.460, 61.200], ["M9", 622.460, 64.800], ["M9", 622.460, 68.400], ["M9", 622.460, 72.000], ["M9", 617.060, 57.600], ["M9", 617.060, 61.200], ["M9", 617.060, 64.800], ["M9", 617.060, 68.400], ["M9", 617.060, 72.000], ["M9", 28.460, 107.600], ["M9", 28.460, 111.200], ["M9", 28.460, 114.800], ["M9", 28.460, 118.400], ["M9", 28.460, 122.000], ["M9", 23.060, 107.600], ["M9", 23.060, 111.200], ["M9", 23.060, 114.800], ["M9", 23.060, 118.400], ["M9", 23.060, 122.000], ["M9", 17.660, 107.600], ["M9", 17.660, 111.200], ["M9", 17.660, 114.800], ["M9", 17.660, 118.400], ["M9", 17.660, 122.000], ["M9", 82.460, 107.600], ["M9", 82.460, 111.200], ["M9", 82.460, 114.800], ["M9", 82.460, 118.400], ["M9", 82.460, 122.000], ["M9", 77.060, 107.600], ["M9", 77.060, 111.200], ["M9", 77.060, 114.800], ["M9", 77.060, 118.400], ["M9", 77.060, 122.000], ["M9", 71.660, 107.600], ["M9", 71.660, 111.200], ["M9", 71.660, 114.800], ["M9", 71.660, 118.400], ["M9", 71.660, 122.000], ["M9", 66.260, 107.600], ["M9", 66.260, 111.200], ["M9", 66.260, 114.800], ["M9", 66.260, 118.400], ["M9", 66.260, 122.000], ["M9", 131.060, 107.600], ["M9", 131.060, 111.200], ["M9", 131.060, 114.800], ["M9", 131.060, 118.400], ["M9", 131.060, 122.000], ["M9", 125.660, 107.600], ["M9", 125.660, 111.200], ["M9", 125.660, 114.800], ["M9", 125.660, 118.400], ["M9", 125.660, 122.000], ["M9", 120.260, 107.600], ["M9", 120.260, 111.200], ["M9", 120.260, 114.800], ["M9", 120.260, 118.400], ["M9", 120.260, 122.000], ["M9", 179.660, 107.600], ["M9", 179.660, 111.200], ["M9", 179.660, 114.800], ["M9", 179.660, 118.400], ["M9", 179.660, 122.000], ["M9", 174.260, 107.600], ["M9", 174.260, 111.200], ["M9", 174.260, 114.800], ["M9", 174.260, 118.400], ["M9", 174.260, 122.000], ["M9", 168.860, 107.600], ["M9", 168.860, 111.200], ["M9", 168.860, 114.800], ["M9", 168.860, 118.400], ["M9", 168.860, 122.000], ["M9", 228.260, 107.600], ["M9", 228.260, 111.200], ["M9", 228.260, 114.800], ["M9", 228.260, 118.400], ["M9", 228.260, 122.000], ["M9", 222.860, 107.600], ["M9", 222.860, 111.200], ["M9", 222.860, 114.800], ["M9", 222.860, 118.400], ["M9", 222.860, 122.000], ["M9", 217.460, 107.600], ["M9", 217.460, 111.200], ["M9", 217.460, 114.800], ["M9", 217.460, 118.400], ["M9", 217.460, 122.000], ["M9", 282.260, 107.600], ["M9", 282.260, 111.200], ["M9", 282.260, 114.800], ["M9", 282.260, 118.400], ["M9", 282.260, 122.000], ["M9", 276.860, 107.600], ["M9", 276.860, 111.200], ["M9", 276.860, 114.800], ["M9", 276.860, 118.400], ["M9", 276.860, 122.000], ["M9", 271.460, 107.600], ["M9", 271.460, 111.200], ["M9", 271.460, 114.800], ["M9", 271.460, 118.400], ["M9", 271.460, 122.000], ["M9", 266.060, 107.600], ["M9", 266.060, 111.200], ["M9", 266.060, 114.800], ["M9", 266.060, 118.400], ["M9", 266.060, 122.000], ["M9", 330.860, 107.600], ["M9", 330.860, 111.200], ["M9", 330.860, 114.800], ["M9", 330.860, 118.400], ["M9", 330.860, 122.000], ["M9", 325.460, 107.600], ["M9", 325.460, 111.200], ["M9", 325.460, 114.800], ["M9", 325.460, 118.400], ["M9", 325.460, 122.000], ["M9", 320.060, 107.600], ["M9", 320.060, 111.200], ["M9", 320.060, 114.800], ["M9", 320.060, 118.400], ["M9", 320.060, 122.000], ["M9", 379.460, 107.600], ["M9", 379.460, 111.200], ["M9", 379.460, 114.800], ["M9", 379.460, 118.400], ["M9", 379.460, 122.000], ["M9", 374.060, 107.600], ["M9", 374.060, 111.200], ["M9", 374.060, 114.800], ["M9", 374.060, 118.400], ["M9", 374.060, 122.000], ["M9", 368.660, 107.600], ["M9", 368.660, 111.200], ["M9", 368.660, 114.800], ["M9", 368.660, 118.400], ["M9", 368.660, 122.000], ["M9", 428.060, 107.600], ["M9", 428.060, 111.200], ["M9", 428.060, 114.800], ["M9", 428.060, 118.400], ["M9", 428.060, 122.000], ["M9", 422.660, 107.600], ["M9", 422.660, 111.200], ["M9", 422.660, 114.800], ["M9", 422.660, 118.400], ["M9", 422.660, 122.000], ["M9", 417.260, 107.600], ["M9", 417.260, 111.200], ["M9", 417.260, 114.800], ["M9", 417.260, 118.400], ["M9", 417.260, 122.000], ["M9", 482.060, 107.600], ["M9", 482.060, 111.200], ["M9", 482.060, 114.800], ["M9", 482.060, 118.400], ["M9", 482.060, 122.000], ["M9", 476.660, 107.600], ["M9", 476.660, 111.200], ["M9", 476.660, 114.800], ["M9", 476.660, 118.400], ["M9", 476.660, 122.000], ["M9", 471.260, 107.600], ["M9", 471.260, 111.200], ["M9", 471.260, 114.800], ["M9", 471.260, 118.400], ["M9", 471.260, 122.000], ["M9", 465.860, 107.600], ["M9", 465.860, 111.200], ["M9", 465.860, 114.800], ["M9", 465.860, 118.400], ["M9", 465.860, 122.000], ["M9", 530.660, 107.600], ["M9", 530.660, 111.200], ["M9", 530.660, 114.800], ["M9", 530.660, 118.400], ["M9", 530.660, 122.000], ["M9", 525.260, 107.600], ["M9", 525.260, 111.200], ["M9", 525.260, 114.800], ["M9", 525.260, 118.400], ["M9", 525.260, 122.000], ["M9", 519.860, 107.600], ["M9", 519.860, 111.200], ["M9", 519.860, 114.800], ["M9", 519.860, 118.400], ["M9", 519.860, 122.000], ["M9", 579.260, 107.600], ["M9", 579.260, 111.200], ["M9", 579.260, 114.800], ["M9", 579.260, 118.400], ["M9", 579.260, 122.000], ["M9", 573.860, 107.600], ["M9", 573.860, 111.200], ["M9", 573.860, 114.800], ["M9", 573.860, 118.400], ["M9", 573.860, 122.000], ["M9", 568.460, 107.600], ["M9", 568.460, 111.200], ["M9", 568.460, 114.800], ["M9", 568.460, 118.400], ["M9", 568.460, 122.000], ["M9", 627.860, 107.600], ["M9", 627.860, 111.200], ["M9", 627.860, 114.800], ["M9", 627.860, 118.400], ["M9", 627.860, 122.000], ["M9", 622.460, 107.600], ["M9", 622.460, 111.200], ["M9", 622.460, 114.800], ["M9", 622.460, 118.400], ["M9", 622.460, 122.000], ["M9", 617.060, 107.600], ["M9", 617.060, 111.200], ["M9", 617.060, 114.800], ["M9", 617.060, 118.400], ["M9", 617.060, 122.000]]
power.sources.VSS = [["M9", 52.760, 32.600], ["M9", 52.760, 36.200], ["M9", 52.760, 39.800], ["M9", 52.760, 43.400], ["M9", 52.760, 47.000], ["M9", 47.360, 32.600], ["M9", 47.360, 36.200], ["M9", 47.360, 39.800], ["M9", 47.360, 43.400], ["M9", 47.360, 47.000], ["M9", 41.960, 32.600], ["M9", 41.960, 36.200], ["M9", 41.960, 39.800], ["M9", 41.960, 43.400], ["M9", 41.960, 47.000], ["M9", 106.760, 32.600], ["M9", 106.760, 36.200], ["M9", 106.760, 39.800], ["M9", 106.760, 43.400], ["M9", 106.760, 47.000], ["M9", 101.360, 32.600], ["M9", 101.360, 36.200], ["M9", 101.360, 39.800], ["M9", 101.360, 43.400], ["M9", 101.360, 47.000], ["M9", 95.960, 32.600], ["M9", 95.960, 36.200], ["M9", 95.960, 39.800], ["M9", 95.960, 43.400], ["M9", 95.960, 47.000], ["M9", 90.560, 32.600], ["M9", 90.560, 36.200], ["M9", 90.560, 39.800], ["M9", 90.560, 43.400], ["M9", 90.560, 47.000], ["M9", 155.360, 32.600], ["M9", 155.360, 36.200], ["M9", 155.360, 39.800], ["M9", 155.360, 43.400], ["M9", 155.360, 47.000], ["M9", 149.960, 32.600], ["M9", 149.960, 36.200], ["M9", 149.960, 39.800], ["M9", 149.960, 43.400], ["M9", 149.960, 47.000], ["M9", 144.560, 32.600], ["M9", 144.560, 36.200], ["M9", 144.560, 39.800], ["M9", 144.560, 43.400], ["M9", 144.560, 47.000], ["M9", 203.960, 32.600], ["M9", 203.960, 36.200], ["M9", 203.960, 39.800], ["M9", 203.960, 43.400], ["M9", 203.960, 47.000], ["M9", 198.560, 32.600], ["M9", 198.560, 36.200], ["M9", 198.560, 39.800], ["M9", 198.560, 43.400], ["M9", 198.560, 47.000], ["M9", 193.160, 32.600], ["M9", 193.160, 36.200], ["M9", 193.160, 39.800], ["M9", 193.160, 43.400], ["M9", 193.160, 47.000], ["M9", 252.560, 32.600], ["M9", 252.560, 36.200], ["M9", 252.560, 39.800], ["M9", 252.560, 43.400], ["M9", 252.560, 47.000], ["M9", 247.160, 32.600], ["M9", 247.160, 36.200], ["M9", 247.160, 39.800], ["M9", 247.160, 43.400], ["M9", 247.160, 47.000], ["M9", 241.760, 32.600], ["M9", 241.760, 36.200], ["M9", 241.760, 39.800], ["M9", 241.760, 43.400], ["M9", 241.760, 47.000], ["M9", 306.560, 32.600], ["M9", 306.560, 36.200], ["M9", 306.560, 39.800], ["M9", 306.560, 43.400], ["M9", 306.560, 47.000], ["M9", 301.160, 32.600], ["M9", 301.160, 36.200], ["M9", 301.160, 39.800], ["M9", 301.160, 43.400], ["M9", 301.160, 47.000], ["M9", 295.760, 32.600], ["M9", 295.760, 36.200], ["M9", 295.760, 39.800], ["M9", 295.760, 43.400], ["M9", 295.760, 47.000], ["M9", 290.360, 32.600], ["M9", 290.360, 36.200], ["M9", 290.360, 39.800], ["M9", 290.360, 43.400], ["M9", 290.360, 47.000], ["M9", 355.160, 32.600], ["M9", 355.160, 36.200], ["M9", 355.160, 39.800], ["M9", 355.160, 43.400], ["M9", 355.160, 47.000], ["M9", 349.760, 32.600], ["M9", 349.760, 36.200], ["M9", 349.760, 39.800], ["M9", 349.760, 43.400], ["M9", 349.760, 47.000], ["M9", 344.360, 32.600], ["M9", 344.360, 36.200], ["M9", 344.360, 39.800], ["M9", 344.360, 43.400], ["M9", 344.360, 47.000], ["M9", 403.760, 32.600], ["M9", 403.760, 36.200], ["M9", 403.760, 39.800], ["M9", 403.760, 43.400], ["M9", 403.760, 47.000], ["M9", 398.360, 32.600], ["M9", 398.360, 36.200], ["M9", 398.360, 39.800], ["M9", 398.360, 43.400], ["M9", 398.360, 47.000], ["M9", 392.960, 32.600], ["M9", 392.960, 36.200], ["M9", 392.960, 39.800], ["M9", 392.960, 43.400], ["M9", 392.960, 47.000], ["M9", 457.760, 32.600], ["M9", 457.760, 36.200], ["M9", 457.760, 39.800], ["M9", 457.760, 43.400], ["M9", 457.760, 47.000], ["M9", 452.360, 32.600], ["M9", 452.360, 36.200], ["M9", 452.360, 39.800], ["M9", 452.360, 43.400], ["M9", 452.360, 47.000], ["M9", 446.960, 32.600], ["M9", 446.960, 36.200], ["M9", 446.960, 39.800], ["M9", 446.960, 43.400], ["M9", 446.960, 47.000], ["M9", 441.560, 32.600], ["M9", 441.560, 36.200], ["M9", 441.560, 39.800], ["M9", 441.560, 43.400], ["M9", 441.560, 47.000], ["M9", 506.360, 32.600], ["M9", 506.360, 36.200], ["M9", 506.360, 39.800], ["M9", 506.360, 43.400], ["M9", 506.360, 47.000], ["M9", 500.960, 32.600], ["M9", 500.960, 36.200], ["M9", 500.960, 39.800], ["M9", 500.960, 43.400], ["M9", 500.960, 47.000], ["M9", 495.560, 32.600], ["M9", 495.560, 36.200], ["M9", 495.560, 39.800], ["M9", 495.560, 43.400], ["M9", 495.560, 47.000], ["M9", 554.960, 32.600], ["M9", 554.960, 36.200], ["M9", 554.960, 39.800], ["M9", 554.960, 43.400], ["M9", 554.960, 47.000], ["M9", 549.560, 32.600], ["M9", 549.560, 36.200], ["M9", 549.560, 39.800], ["M9", 549.560, 43.400], ["M9", 549.560, 47.000], ["M9", 544.160, 32.600], ["M9", 544.160, 36.200], ["M9", 544.160, 39.800], ["M9", 544.160, 43.400], ["M9", 544.160, 47.000], ["M9", 603.560, 32.600], ["M9", 603.560, 36.200], ["M9", 603.560, 39.800], ["M9", 603.560, 43.400], ["M9", 603.560, 47.000], ["M9", 598.160, 32.600], ["M9", 598.160, 36.200], ["M9", 598.160, 39.800], ["M9", 598.160, 43.400], ["M9", 598.160, 47.000], ["M9", 592.760, 32.600], ["M9", 592.760, 36.200], ["M9", 592.760, 39.800], ["M9", 592.760, 43.400], ["M9", 592.760, 47.000], ["M9", 52.760, 82.600], ["M9", 52.760, 86.200], ["M9", 52.760, 89.800], ["M9", 52.760, 93.400], ["M9", 52.760, 97.000], ["M9", 47.360, 82.600], ["M9", 47.360, 86.200], ["M9", 47.360, 89.800], ["M9", 47.360, 93.400], ["M9", 47.360, 97.000], ["M9", 41.960, 82.600], ["M9", 41.960, 86.200], ["M9", 41.960, 89.800], ["M9", 41.960, 93.400], ["M9", 41.960, 97.000], ["M9", 106.760, 82.600], ["M9", 106.760, 86.200], ["M9", 106.760, 89.800], ["M9", 106.760, 93.400], ["M9", 106.760, 97.000], ["M9", 101.360, 82.600], ["M9", 101.360, 86.200], ["M9", 101.360, 89.800], ["M9", 101.360, 93.400], ["M9", 101.360, 97.000], ["M9", 95.960, 82.600], ["M9", 95.960, 86.200], ["M9", 95.960, 89.800], ["M9", 95.960, 93.400], ["M9", 95.960, 97.000], ["M9", 90.560, 82.600], ["M9", 90.560, 86.200], ["M9", 90.560, 89.800], ["M9", 90.560, 93.400], ["M9", 90.560, 97.000], ["M9", 155.360, 82.600], ["M9", 155.360, 86.200], ["M9", 155.360, 89.800], ["M9", 155.360, 93.400], ["M9", 155.360, 97.000], ["M9", 149.960, 82.600], ["M9", 149.960, 86.200], ["M9", 149.960, 89.800], ["M9", 149.960, 93.400], ["M9", 149.960, 97.000], ["M9", 144.560, 82.600], ["M9", 144.560, 86.200], ["M9", 144.560, 89.800], ["M9", 144.560, 93.400], ["M9", 144.560, 97.000], ["M9", 203.960, 82.600], ["M9", 203.960, 86.200], ["M9", 203.960, 89.800], ["M9", 203.960, 93.400], ["M9", 203.960, 97.000], ["M9", 198.560, 82.600], ["M9", 198.560, 86.200], ["M9", 198.560, 89.800], ["M9", 198.560, 93.400], ["M9", 198.560, 97.000], ["M9", 193.160, 82.600], ["M9", 193.160, 86.200], ["M9", 193.160, 89.800], ["M9", 193.160, 93.400], ["M9", 193.160, 97.000], ["M9", 252.560, 82.600], ["M9", 252.560, 86.200], ["M9", 252.560, 89.800], ["M9", 252.560, 93.400], ["M9", 252.560, 97.000], ["M9", 247.160, 82.600], ["M9", 247.160, 86.200], ["M9", 247.160, 89.800], ["M9", 247.160, 93.400], ["M9", 247.160, 97.000], ["M9", 241.760, 82.600], ["M9", 241.760, 86.200], ["M9", 241.760, 89.800], ["M9", 241.760, 93.400], ["M9", 241.760, 97.000], ["M9", 306.560, 82.600], ["M9", 306.560, 86.200], ["M9", 306.560, 89.800], ["M9", 306.560, 93.400], ["M9", 306.560, 97.000], ["M9", 301.160, 82.600], ["M9", 301.160, 86.200], ["M9", 301.160, 89.800], ["M9", 301.160, 93.400], ["M9", 301.160, 97.000], ["M9", 295.760, 82.600], ["M9", 295.760, 86.200], ["M9", 295.760, 89.800], ["M9", 295.760, 93.400], ["M9", 295.760, 97.000], ["M9", 290.360, 82.600], ["M9", 290.360, 86.200], ["M9", 290.360, 89.800], ["M9", 290.360, 93.400], ["M9", 290.360, 97.000], ["M9", 355.160, 82.600], ["M9", 355.160, 86.200], ["M9", 355.160, 89.800], ["M9", 355.160, 93.400], ["M9", 355.160, 97.000], ["M9", 349.760, 82.600], ["M9", 349.760, 86.200], ["M9", 349.760, 89.800], ["M9", 349.760, 93.400], ["M9", 349.760, 97.000], ["M9", 344.360, 82.600], ["M9", 344.360, 86.200], ["M9", 344.360, 89.800], ["M9", 344.360, 93.400], ["M9", 344.360, 97.000], ["M9", 403.760, 82.600], ["M9", 403.760, 86.200], ["M9", 403.760, 89.800], ["M9", 403.760, 93.400], ["M9", 403.760, 97.000], ["M9", 398.360, 82.600], ["M9", 398.360, 86.200], ["M9", 398.360, 89.800], ["M9", 398.360, 93.400], ["M9", 398.360, 97.000], ["M9", 392.960, 82.600], ["M9", 392.960, 86.200], ["M9", 392.960, 89.800], ["M9", 392.960, 93.400], ["M9", 392.960, 97.000], ["M9", 457.760, 82.600], ["M9", 457.760, 86.200], ["M9", 457.760, 89.800], ["M9", 457.760, 93.400], ["M9", 457.760, 97.000], ["M9", 452.360, 82.600], ["M9", 452.360, 86.200], ["M9", 452.360, 89.800], ["M9", 452.360, 93.400], ["M9", 452.360, 97.000], ["M9", 446.960, 82.600], ["M9", 446.960, 86.200], ["M9", 446.960, 89.800], ["M9", 446.960, 93.400], ["M9", 446.960, 97.000], ["M9", 441.560, 82.600], ["M9", 441.560, 86.200], ["M9", 441.560, 89.800], ["M9", 441.560, 93.400], ["M9", 441.560, 97.000], ["M9", 506.360, 82.600], ["M9", 506.360, 86.200], ["M9", 506.360, 89.800], ["M9", 506.360, 93.400], ["M9", 506.360, 97.000], ["M9", 500.960, 82.600], ["M9", 500.960, 86.200], ["M9", 500.960, 89.800], ["M9", 500.960, 93.400], ["M9", 500.960, 97.000], ["M9", 495.560, 82.600], ["M9", 495.560, 86.200], ["M9", 495.560, 89.800], ["M9", 495.560, 93.400], ["M9", 495.560, 97.000], ["M9", 554.960, 82.600], ["M9", 554.960, 86.200], ["M9", 554.960, 89.800], ["M9", 554.960, 93.400], ["M9", 554.960, 97.000], ["M9", 549.560, 82.600], ["M9", 549.560, 86.200], ["M9", 549.560, 89.800], ["M9", 549.560, 93.400], ["M9", 549.560, 97.000], ["M9", 544.160, 82.600], ["M9", 544.160, 86.200], ["M9", 544.160, 89.800], ["M9", 544.160, 93.400], ["M9", 544.160, 97.000], ["M9", 603.560, 82.600], ["M9", 603.560, 86.200], ["M9", 603.560, 89.800], ["M9", 603.560, 93.400], ["M9", 603.560, 97.000], ["M9", 598.160, 82.600], ["M9", 598.160, 86.200], ["M9", 598.160, 89.800], ["M9", 598.160, 93.400], ["M9", 598.160, 97.000], ["M9", 592.760, 82.600], ["M9", 592.760, 86.200], ["M9", 592.760, 89.800], ["M9", 592.760, 93.400], ["M9", 592.760, 97.000]]
