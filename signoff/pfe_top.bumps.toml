# Bump feed points of the top's supplies, written by scripts/bump_sources.py
# from pfe_top.def: bumps every 50 um in a checkerboard,
# points every 4 um on the M9 straps under each 16 um pad
[power.sources]
VDD = [
    ["M9", 26.500, 12.320],
    ["M9", 26.500, 16.320],
    ["M9", 26.500, 20.320],
    ["M9", 26.500, 24.320],
    ["M9", 26.500, 28.320],
    ["M9", 26.500, 112.320],
    ["M9", 26.500, 116.320],
    ["M9", 26.500, 120.320],
    ["M9", 26.500, 124.320],
    ["M9", 26.500, 128.320],
    ["M9", 26.500, 212.320],
    ["M9", 26.500, 216.320],
    ["M9", 26.500, 220.320],
    ["M9", 26.500, 224.320],
    ["M9", 26.500, 228.320],
    ["M9", 26.500, 312.320],
    ["M9", 26.500, 316.320],
    ["M9", 26.500, 320.320],
    ["M9", 26.500, 324.320],
    ["M9", 26.500, 328.320],
    ["M9", 26.500, 412.320],
    ["M9", 26.500, 416.320],
    ["M9", 26.500, 420.320],
    ["M9", 26.500, 424.320],
    ["M9", 26.500, 428.320],
    ["M9", 76.500, 62.320],
    ["M9", 76.500, 66.320],
    ["M9", 76.500, 70.320],
    ["M9", 76.500, 74.320],
    ["M9", 76.500, 78.320],
    ["M9", 76.500, 162.320],
    ["M9", 76.500, 166.320],
    ["M9", 76.500, 170.320],
    ["M9", 76.500, 174.320],
    ["M9", 76.500, 178.320],
    ["M9", 76.500, 262.320],
    ["M9", 76.500, 266.320],
    ["M9", 76.500, 270.320],
    ["M9", 76.500, 274.320],
    ["M9", 76.500, 278.320],
    ["M9", 76.500, 362.320],
    ["M9", 76.500, 366.320],
    ["M9", 76.500, 370.320],
    ["M9", 76.500, 374.320],
    ["M9", 76.500, 378.320],
    ["M9", 126.500, 12.320],
    ["M9", 126.500, 16.320],
    ["M9", 126.500, 20.320],
    ["M9", 126.500, 24.320],
    ["M9", 126.500, 28.320],
    ["M9", 126.500, 112.320],
    ["M9", 126.500, 116.320],
    ["M9", 126.500, 120.320],
    ["M9", 126.500, 124.320],
    ["M9", 126.500, 128.320],
    ["M9", 126.500, 212.320],
    ["M9", 126.500, 216.320],
    ["M9", 126.500, 220.320],
    ["M9", 126.500, 224.320],
    ["M9", 126.500, 228.320],
    ["M9", 126.500, 312.320],
    ["M9", 126.500, 316.320],
    ["M9", 126.500, 320.320],
    ["M9", 126.500, 324.320],
    ["M9", 126.500, 328.320],
    ["M9", 126.500, 412.320],
    ["M9", 126.500, 416.320],
    ["M9", 126.500, 420.320],
    ["M9", 126.500, 424.320],
    ["M9", 126.500, 428.320],
    ["M9", 176.500, 62.320],
    ["M9", 176.500, 66.320],
    ["M9", 176.500, 70.320],
    ["M9", 176.500, 74.320],
    ["M9", 176.500, 78.320],
    ["M9", 176.500, 162.320],
    ["M9", 176.500, 166.320],
    ["M9", 176.500, 170.320],
    ["M9", 176.500, 174.320],
    ["M9", 176.500, 178.320],
    ["M9", 176.500, 262.320],
    ["M9", 176.500, 266.320],
    ["M9", 176.500, 270.320],
    ["M9", 176.500, 274.320],
    ["M9", 176.500, 278.320],
    ["M9", 176.500, 362.320],
    ["M9", 176.500, 366.320],
    ["M9", 176.500, 370.320],
    ["M9", 176.500, 374.320],
    ["M9", 176.500, 378.320],
    ["M9", 226.500, 12.320],
    ["M9", 226.500, 16.320],
    ["M9", 226.500, 20.320],
    ["M9", 226.500, 24.320],
    ["M9", 226.500, 28.320],
    ["M9", 226.500, 112.320],
    ["M9", 226.500, 116.320],
    ["M9", 226.500, 120.320],
    ["M9", 226.500, 124.320],
    ["M9", 226.500, 128.320],
    ["M9", 226.500, 212.320],
    ["M9", 226.500, 216.320],
    ["M9", 226.500, 220.320],
    ["M9", 226.500, 224.320],
    ["M9", 226.500, 228.320],
    ["M9", 226.500, 312.320],
    ["M9", 226.500, 316.320],
    ["M9", 226.500, 320.320],
    ["M9", 226.500, 324.320],
    ["M9", 226.500, 328.320],
    ["M9", 226.500, 412.320],
    ["M9", 226.500, 416.320],
    ["M9", 226.500, 420.320],
    ["M9", 226.500, 424.320],
    ["M9", 226.500, 428.320],
    ["M9", 276.500, 62.320],
    ["M9", 276.500, 66.320],
    ["M9", 276.500, 70.320],
    ["M9", 276.500, 74.320],
    ["M9", 276.500, 78.320],
    ["M9", 276.500, 162.320],
    ["M9", 276.500, 166.320],
    ["M9", 276.500, 170.320],
    ["M9", 276.500, 174.320],
    ["M9", 276.500, 178.320],
    ["M9", 276.500, 262.320],
    ["M9", 276.500, 266.320],
    ["M9", 276.500, 270.320],
    ["M9", 276.500, 274.320],
    ["M9", 276.500, 278.320],
    ["M9", 276.500, 362.320],
    ["M9", 276.500, 366.320],
    ["M9", 276.500, 370.320],
    ["M9", 276.500, 374.320],
    ["M9", 276.500, 378.320],
    ["M9", 326.500, 12.320],
    ["M9", 326.500, 16.320],
    ["M9", 326.500, 20.320],
    ["M9", 326.500, 24.320],
    ["M9", 326.500, 28.320],
    ["M9", 326.500, 112.320],
    ["M9", 326.500, 116.320],
    ["M9", 326.500, 120.320],
    ["M9", 326.500, 124.320],
    ["M9", 326.500, 128.320],
    ["M9", 326.500, 212.320],
    ["M9", 326.500, 216.320],
    ["M9", 326.500, 220.320],
    ["M9", 326.500, 224.320],
    ["M9", 326.500, 228.320],
    ["M9", 326.500, 312.320],
    ["M9", 326.500, 316.320],
    ["M9", 326.500, 320.320],
    ["M9", 326.500, 324.320],
    ["M9", 326.500, 328.320],
    ["M9", 326.500, 412.320],
    ["M9", 326.500, 416.320],
    ["M9", 326.500, 420.320],
    ["M9", 326.500, 424.320],
    ["M9", 326.500, 428.320],
    ["M9", 376.500, 62.320],
    ["M9", 376.500, 66.320],
    ["M9", 376.500, 70.320],
    ["M9", 376.500, 74.320],
    ["M9", 376.500, 78.320],
    ["M9", 376.500, 162.320],
    ["M9", 376.500, 166.320],
    ["M9", 376.500, 170.320],
    ["M9", 376.500, 174.320],
    ["M9", 376.500, 178.320],
    ["M9", 376.500, 262.320],
    ["M9", 376.500, 266.320],
    ["M9", 376.500, 270.320],
    ["M9", 376.500, 274.320],
    ["M9", 376.500, 278.320],
    ["M9", 376.500, 362.320],
    ["M9", 376.500, 366.320],
    ["M9", 376.500, 370.320],
    ["M9", 376.500, 374.320],
    ["M9", 376.500, 378.320],
    ["M9", 426.500, 12.320],
    ["M9", 426.500, 16.320],
    ["M9", 426.500, 20.320],
    ["M9", 426.500, 24.320],
    ["M9", 426.500, 28.320],
    ["M9", 426.500, 112.320],
    ["M9", 426.500, 116.320],
    ["M9", 426.500, 120.320],
    ["M9", 426.500, 124.320],
    ["M9", 426.500, 128.320],
    ["M9", 426.500, 212.320],
    ["M9", 426.500, 216.320],
    ["M9", 426.500, 220.320],
    ["M9", 426.500, 224.320],
    ["M9", 426.500, 228.320],
    ["M9", 426.500, 312.320],
    ["M9", 426.500, 316.320],
    ["M9", 426.500, 320.320],
    ["M9", 426.500, 324.320],
    ["M9", 426.500, 328.320],
    ["M9", 426.500, 412.320],
    ["M9", 426.500, 416.320],
    ["M9", 426.500, 420.320],
    ["M9", 426.500, 424.320],
    ["M9", 426.500, 428.320],
    ["M9", 476.500, 62.320],
    ["M9", 476.500, 66.320],
    ["M9", 476.500, 70.320],
    ["M9", 476.500, 74.320],
    ["M9", 476.500, 78.320],
    ["M9", 476.500, 162.320],
    ["M9", 476.500, 166.320],
    ["M9", 476.500, 170.320],
    ["M9", 476.500, 174.320],
    ["M9", 476.500, 178.320],
    ["M9", 476.500, 262.320],
    ["M9", 476.500, 266.320],
    ["M9", 476.500, 270.320],
    ["M9", 476.500, 274.320],
    ["M9", 476.500, 278.320],
    ["M9", 476.500, 362.320],
    ["M9", 476.500, 366.320],
    ["M9", 476.500, 370.320],
    ["M9", 476.500, 374.320],
    ["M9", 476.500, 378.320],
    ["M9", 526.500, 12.320],
    ["M9", 526.500, 16.320],
    ["M9", 526.500, 20.320],
    ["M9", 526.500, 24.320],
    ["M9", 526.500, 28.320],
    ["M9", 526.500, 112.320],
    ["M9", 526.500, 116.320],
    ["M9", 526.500, 120.320],
    ["M9", 526.500, 124.320],
    ["M9", 526.500, 128.320],
    ["M9", 526.500, 212.320],
    ["M9", 526.500, 216.320],
    ["M9", 526.500, 220.320],
    ["M9", 526.500, 224.320],
    ["M9", 526.500, 228.320],
    ["M9", 526.500, 312.320],
    ["M9", 526.500, 316.320],
    ["M9", 526.500, 320.320],
    ["M9", 526.500, 324.320],
    ["M9", 526.500, 328.320],
    ["M9", 526.500, 412.320],
    ["M9", 526.500, 416.320],
    ["M9", 526.500, 420.320],
    ["M9", 526.500, 424.320],
    ["M9", 526.500, 428.320],
    ["M9", 576.500, 62.320],
    ["M9", 576.500, 66.320],
    ["M9", 576.500, 70.320],
    ["M9", 576.500, 74.320],
    ["M9", 576.500, 78.320],
    ["M9", 576.500, 162.320],
    ["M9", 576.500, 166.320],
    ["M9", 576.500, 170.320],
    ["M9", 576.500, 174.320],
    ["M9", 576.500, 178.320],
    ["M9", 576.500, 262.320],
    ["M9", 576.500, 266.320],
    ["M9", 576.500, 270.320],
    ["M9", 576.500, 274.320],
    ["M9", 576.500, 278.320],
    ["M9", 576.500, 362.320],
    ["M9", 576.500, 366.320],
    ["M9", 576.500, 370.320],
    ["M9", 576.500, 374.320],
    ["M9", 576.500, 378.320],
    ["M9", 626.500, 12.320],
    ["M9", 626.500, 16.320],
    ["M9", 626.500, 20.320],
    ["M9", 626.500, 24.320],
    ["M9", 626.500, 28.320],
    ["M9", 626.500, 112.320],
    ["M9", 626.500, 116.320],
    ["M9", 626.500, 120.320],
    ["M9", 626.500, 124.320],
    ["M9", 626.500, 128.320],
    ["M9", 626.500, 212.320],
    ["M9", 626.500, 216.320],
    ["M9", 626.500, 220.320],
    ["M9", 626.500, 224.320],
    ["M9", 626.500, 228.320],
    ["M9", 626.500, 312.320],
    ["M9", 626.500, 316.320],
    ["M9", 626.500, 320.320],
    ["M9", 626.500, 324.320],
    ["M9", 626.500, 328.320],
    ["M9", 626.500, 412.320],
    ["M9", 626.500, 416.320],
    ["M9", 626.500, 420.320],
    ["M9", 626.500, 424.320],
    ["M9", 626.500, 428.320],
    ["M9", 676.500, 62.320],
    ["M9", 676.500, 66.320],
    ["M9", 676.500, 70.320],
    ["M9", 676.500, 74.320],
    ["M9", 676.500, 78.320],
    ["M9", 676.500, 162.320],
    ["M9", 676.500, 166.320],
    ["M9", 676.500, 170.320],
    ["M9", 676.500, 174.320],
    ["M9", 676.500, 178.320],
    ["M9", 676.500, 262.320],
    ["M9", 676.500, 266.320],
    ["M9", 676.500, 270.320],
    ["M9", 676.500, 274.320],
    ["M9", 676.500, 278.320],
    ["M9", 676.500, 362.320],
    ["M9", 676.500, 366.320],
    ["M9", 676.500, 370.320],
    ["M9", 676.500, 374.320],
    ["M9", 676.500, 378.320],
    ["M9", 726.500, 12.320],
    ["M9", 726.500, 16.320],
    ["M9", 726.500, 20.320],
    ["M9", 726.500, 24.320],
    ["M9", 726.500, 28.320],
    ["M9", 726.500, 112.320],
    ["M9", 726.500, 116.320],
    ["M9", 726.500, 120.320],
    ["M9", 726.500, 124.320],
    ["M9", 726.500, 128.320],
    ["M9", 726.500, 212.320],
    ["M9", 726.500, 216.320],
    ["M9", 726.500, 220.320],
    ["M9", 726.500, 224.320],
    ["M9", 726.500, 228.320],
    ["M9", 726.500, 312.320],
    ["M9", 726.500, 316.320],
    ["M9", 726.500, 320.320],
    ["M9", 726.500, 324.320],
    ["M9", 726.500, 328.320],
    ["M9", 726.500, 412.320],
    ["M9", 726.500, 416.320],
    ["M9", 726.500, 420.320],
    ["M9", 726.500, 424.320],
    ["M9", 726.500, 428.320],
    ["M9", 776.500, 62.320],
    ["M9", 776.500, 66.320],
    ["M9", 776.500, 70.320],
    ["M9", 776.500, 74.320],
    ["M9", 776.500, 78.320],
    ["M9", 776.500, 162.320],
    ["M9", 776.500, 166.320],
    ["M9", 776.500, 170.320],
    ["M9", 776.500, 174.320],
    ["M9", 776.500, 178.320],
    ["M9", 776.500, 262.320],
    ["M9", 776.500, 266.320],
    ["M9", 776.500, 270.320],
    ["M9", 776.500, 274.320],
    ["M9", 776.500, 278.320],
    ["M9", 776.500, 362.320],
    ["M9", 776.500, 366.320],
    ["M9", 776.500, 370.320],
    ["M9", 776.500, 374.320],
    ["M9", 776.500, 378.320],
    ["M9", 826.500, 12.320],
    ["M9", 826.500, 16.320],
    ["M9", 826.500, 20.320],
    ["M9", 826.500, 24.320],
    ["M9", 826.500, 28.320],
    ["M9", 826.500, 112.320],
    ["M9", 826.500, 116.320],
    ["M9", 826.500, 120.320],
    ["M9", 826.500, 124.320],
    ["M9", 826.500, 128.320],
    ["M9", 826.500, 212.320],
    ["M9", 826.500, 216.320],
    ["M9", 826.500, 220.320],
    ["M9", 826.500, 224.320],
    ["M9", 826.500, 228.320],
    ["M9", 826.500, 312.320],
    ["M9", 826.500, 316.320],
    ["M9", 826.500, 320.320],
    ["M9", 826.500, 324.320],
    ["M9", 826.500, 328.320],
    ["M9", 826.500, 412.320],
    ["M9", 826.500, 416.320],
    ["M9", 826.500, 420.320],
    ["M9", 826.500, 424.320],
    ["M9", 826.500, 428.320],
    ["M9", 876.500, 62.320],
    ["M9", 876.500, 66.320],
    ["M9", 876.500, 70.320],
    ["M9", 876.500, 74.320],
    ["M9", 876.500, 78.320],
    ["M9", 876.500, 162.320],
    ["M9", 876.500, 166.320],
    ["M9", 876.500, 170.320],
    ["M9", 876.500, 174.320],
    ["M9", 876.500, 178.320],
    ["M9", 876.500, 262.320],
    ["M9", 876.500, 266.320],
    ["M9", 876.500, 270.320],
    ["M9", 876.500, 274.320],
    ["M9", 876.500, 278.320],
    ["M9", 876.500, 362.320],
    ["M9", 876.500, 366.320],
    ["M9", 876.500, 370.320],
    ["M9", 876.500, 374.320],
    ["M9", 876.500, 378.320],
]
VSS = [
    ["M9", 31.500, 62.320],
    ["M9", 31.500, 66.320],
    ["M9", 31.500, 70.320],
    ["M9", 31.500, 74.320],
    ["M9", 31.500, 78.320],
    ["M9", 21.500, 62.320],
    ["M9", 21.500, 66.320],
    ["M9", 21.500, 70.320],
    ["M9", 21.500, 74.320],
    ["M9", 21.500, 78.320],
    ["M9", 31.500, 162.320],
    ["M9", 31.500, 166.320],
    ["M9", 31.500, 170.320],
    ["M9", 31.500, 174.320],
    ["M9", 31.500, 178.320],
    ["M9", 21.500, 162.320],
    ["M9", 21.500, 166.320],
    ["M9", 21.500, 170.320],
    ["M9", 21.500, 174.320],
    ["M9", 21.500, 178.320],
    ["M9", 31.500, 262.320],
    ["M9", 31.500, 266.320],
    ["M9", 31.500, 270.320],
    ["M9", 31.500, 274.320],
    ["M9", 31.500, 278.320],
    ["M9", 21.500, 262.320],
    ["M9", 21.500, 266.320],
    ["M9", 21.500, 270.320],
    ["M9", 21.500, 274.320],
    ["M9", 21.500, 278.320],
    ["M9", 31.500, 362.320],
    ["M9", 31.500, 366.320],
    ["M9", 31.500, 370.320],
    ["M9", 31.500, 374.320],
    ["M9", 31.500, 378.320],
    ["M9", 21.500, 362.320],
    ["M9", 21.500, 366.320],
    ["M9", 21.500, 370.320],
    ["M9", 21.500, 374.320],
    ["M9", 21.500, 378.320],
    ["M9", 81.500, 12.320],
    ["M9", 81.500, 16.320],
    ["M9", 81.500, 20.320],
    ["M9", 81.500, 24.320],
    ["M9", 81.500, 28.320],
    ["M9", 71.500, 12.320],
    ["M9", 71.500, 16.320],
    ["M9", 71.500, 20.320],
    ["M9", 71.500, 24.320],
    ["M9", 71.500, 28.320],
    ["M9", 81.500, 112.320],
    ["M9", 81.500, 116.320],
    ["M9", 81.500, 120.320],
    ["M9", 81.500, 124.320],
    ["M9", 81.500, 128.320],
    ["M9", 71.500, 112.320],
    ["M9", 71.500, 116.320],
    ["M9", 71.500, 120.320],
    ["M9", 71.500, 124.320],
    ["M9", 71.500, 128.320],
    ["M9", 81.500, 212.320],
    ["M9", 81.500, 216.320],
    ["M9", 81.500, 220.320],
    ["M9", 81.500, 224.320],
    ["M9", 81.500, 228.320],
    ["M9", 71.500, 212.320],
    ["M9", 71.500, 216.320],
    ["M9", 71.500, 220.320],
    ["M9", 71.500, 224.320],
    ["M9", 71.500, 228.320],
    ["M9", 81.500, 312.320],
    ["M9", 81.500, 316.320],
    ["M9", 81.500, 320.320],
    ["M9", 81.500, 324.320],
    ["M9", 81.500, 328.320],
    ["M9", 71.500, 312.320],
    ["M9", 71.500, 316.320],
    ["M9", 71.500, 320.320],
    ["M9", 71.500, 324.320],
    ["M9", 71.500, 328.320],
    ["M9", 81.500, 412.320],
    ["M9", 81.500, 416.320],
    ["M9", 81.500, 420.320],
    ["M9", 81.500, 424.320],
    ["M9", 81.500, 428.320],
    ["M9", 71.500, 412.320],
    ["M9", 71.500, 416.320],
    ["M9", 71.500, 420.320],
    ["M9", 71.500, 424.320],
    ["M9", 71.500, 428.320],
    ["M9", 131.500, 62.320],
    ["M9", 131.500, 66.320],
    ["M9", 131.500, 70.320],
    ["M9", 131.500, 74.320],
    ["M9", 131.500, 78.320],
    ["M9", 121.500, 62.320],
    ["M9", 121.500, 66.320],
    ["M9", 121.500, 70.320],
    ["M9", 121.500, 74.320],
    ["M9", 121.500, 78.320],
    ["M9", 131.500, 162.320],
    ["M9", 131.500, 166.320],
    ["M9", 131.500, 170.320],
    ["M9", 131.500, 174.320],
    ["M9", 131.500, 178.320],
    ["M9", 121.500, 162.320],
    ["M9", 121.500, 166.320],
    ["M9", 121.500, 170.320],
    ["M9", 121.500, 174.320],
    ["M9", 121.500, 178.320],
    ["M9", 131.500, 262.320],
    ["M9", 131.500, 266.320],
    ["M9", 131.500, 270.320],
    ["M9", 131.500, 274.320],
    ["M9", 131.500, 278.320],
    ["M9", 121.500, 262.320],
    ["M9", 121.500, 266.320],
    ["M9", 121.500, 270.320],
    ["M9", 121.500, 274.320],
    ["M9", 121.500, 278.320],
    ["M9", 131.500, 362.320],
    ["M9", 131.500, 366.320],
    ["M9", 131.500, 370.320],
    ["M9", 131.500, 374.320],
    ["M9", 131.500, 378.320],
    ["M9", 121.500, 362.320],
    ["M9", 121.500, 366.320],
    ["M9", 121.500, 370.320],
    ["M9", 121.500, 374.320],
    ["M9", 121.500, 378.320],
    ["M9", 181.500, 12.320],
    ["M9", 181.500, 16.320],
    ["M9", 181.500, 20.320],
    ["M9", 181.500, 24.320],
    ["M9", 181.500, 28.320],
    ["M9", 171.500, 12.320],
    ["M9", 171.500, 16.320],
    ["M9", 171.500, 20.320],
    ["M9", 171.500, 24.320],
    ["M9", 171.500, 28.320],
    ["M9", 181.500, 112.320],
    ["M9", 181.500, 116.320],
    ["M9", 181.500, 120.320],
    ["M9", 181.500, 124.320],
    ["M9", 181.500, 128.320],
    ["M9", 171.500, 112.320],
    ["M9", 171.500, 116.320],
    ["M9", 171.500, 120.320],
    ["M9", 171.500, 124.320],
    ["M9", 171.500, 128.320],
    ["M9", 181.500, 212.320],
    ["M9", 181.500, 216.320],
    ["M9", 181.500, 220.320],
    ["M9", 181.500, 224.320],
    ["M9", 181.500, 228.320],
    ["M9", 171.500, 212.320],
    ["M9", 171.500, 216.320],
    ["M9", 171.500, 220.320],
    ["M9", 171.500, 224.320],
    ["M9", 171.500, 228.320],
    ["M9", 181.500, 312.320],
    ["M9", 181.500, 316.320],
    ["M9", 181.500, 320.320],
    ["M9", 181.500, 324.320],
    ["M9", 181.500, 328.320],
    ["M9", 171.500, 312.320],
    ["M9", 171.500, 316.320],
    ["M9", 171.500, 320.320],
    ["M9", 171.500, 324.320],
    ["M9", 171.500, 328.320],
    ["M9", 181.500, 412.320],
    ["M9", 181.500, 416.320],
    ["M9", 181.500, 420.320],
    ["M9", 181.500, 424.320],
    ["M9", 181.500, 428.320],
    ["M9", 171.500, 412.320],
    ["M9", 171.500, 416.320],
    ["M9", 171.500, 420.320],
    ["M9", 171.500, 424.320],
    ["M9", 171.500, 428.320],
    ["M9", 231.500, 62.320],
    ["M9", 231.500, 66.320],
    ["M9", 231.500, 70.320],
    ["M9", 231.500, 74.320],
    ["M9", 231.500, 78.320],
    ["M9", 221.500, 62.320],
    ["M9", 221.500, 66.320],
    ["M9", 221.500, 70.320],
    ["M9", 221.500, 74.320],
    ["M9", 221.500, 78.320],
    ["M9", 231.500, 162.320],
    ["M9", 231.500, 166.320],
    ["M9", 231.500, 170.320],
    ["M9", 231.500, 174.320],
    ["M9", 231.500, 178.320],
    ["M9", 221.500, 162.320],
    ["M9", 221.500, 166.320],
    ["M9", 221.500, 170.320],
    ["M9", 221.500, 174.320],
    ["M9", 221.500, 178.320],
    ["M9", 231.500, 262.320],
    ["M9", 231.500, 266.320],
    ["M9", 231.500, 270.320],
    ["M9", 231.500, 274.320],
    ["M9", 231.500, 278.320],
    ["M9", 221.500, 262.320],
    ["M9", 221.500, 266.320],
    ["M9", 221.500, 270.320],
    ["M9", 221.500, 274.320],
    ["M9", 221.500, 278.320],
    ["M9", 231.500, 362.320],
    ["M9", 231.500, 366.320],
    ["M9", 231.500, 370.320],
    ["M9", 231.500, 374.320],
    ["M9", 231.500, 378.320],
    ["M9", 221.500, 362.320],
    ["M9", 221.500, 366.320],
    ["M9", 221.500, 370.320],
    ["M9", 221.500, 374.320],
    ["M9", 221.500, 378.320],
    ["M9", 281.500, 12.320],
    ["M9", 281.500, 16.320],
    ["M9", 281.500, 20.320],
    ["M9", 281.500, 24.320],
    ["M9", 281.500, 28.320],
    ["M9", 271.500, 12.320],
    ["M9", 271.500, 16.320],
    ["M9", 271.500, 20.320],
    ["M9", 271.500, 24.320],
    ["M9", 271.500, 28.320],
    ["M9", 281.500, 112.320],
    ["M9", 281.500, 116.320],
    ["M9", 281.500, 120.320],
    ["M9", 281.500, 124.320],
    ["M9", 281.500, 128.320],
    ["M9", 271.500, 112.320],
    ["M9", 271.500, 116.320],
    ["M9", 271.500, 120.320],
    ["M9", 271.500, 124.320],
    ["M9", 271.500, 128.320],
    ["M9", 281.500, 212.320],
    ["M9", 281.500, 216.320],
    ["M9", 281.500, 220.320],
    ["M9", 281.500, 224.320],
    ["M9", 281.500, 228.320],
    ["M9", 271.500, 212.320],
    ["M9", 271.500, 216.320],
    ["M9", 271.500, 220.320],
    ["M9", 271.500, 224.320],
    ["M9", 271.500, 228.320],
    ["M9", 281.500, 312.320],
    ["M9", 281.500, 316.320],
    ["M9", 281.500, 320.320],
    ["M9", 281.500, 324.320],
    ["M9", 281.500, 328.320],
    ["M9", 271.500, 312.320],
    ["M9", 271.500, 316.320],
    ["M9", 271.500, 320.320],
    ["M9", 271.500, 324.320],
    ["M9", 271.500, 328.320],
    ["M9", 281.500, 412.320],
    ["M9", 281.500, 416.320],
    ["M9", 281.500, 420.320],
    ["M9", 281.500, 424.320],
    ["M9", 281.500, 428.320],
    ["M9", 271.500, 412.320],
    ["M9", 271.500, 416.320],
    ["M9", 271.500, 420.320],
    ["M9", 271.500, 424.320],
    ["M9", 271.500, 428.320],
    ["M9", 331.500, 62.320],
    ["M9", 331.500, 66.320],
    ["M9", 331.500, 70.320],
    ["M9", 331.500, 74.320],
    ["M9", 331.500, 78.320],
    ["M9", 321.500, 62.320],
    ["M9", 321.500, 66.320],
    ["M9", 321.500, 70.320],
    ["M9", 321.500, 74.320],
    ["M9", 321.500, 78.320],
    ["M9", 331.500, 162.320],
    ["M9", 331.500, 166.320],
    ["M9", 331.500, 170.320],
    ["M9", 331.500, 174.320],
    ["M9", 331.500, 178.320],
    ["M9", 321.500, 162.320],
    ["M9", 321.500, 166.320],
    ["M9", 321.500, 170.320],
    ["M9", 321.500, 174.320],
    ["M9", 321.500, 178.320],
    ["M9", 331.500, 262.320],
    ["M9", 331.500, 266.320],
    ["M9", 331.500, 270.320],
    ["M9", 331.500, 274.320],
    ["M9", 331.500, 278.320],
    ["M9", 321.500, 262.320],
    ["M9", 321.500, 266.320],
    ["M9", 321.500, 270.320],
    ["M9", 321.500, 274.320],
    ["M9", 321.500, 278.320],
    ["M9", 331.500, 362.320],
    ["M9", 331.500, 366.320],
    ["M9", 331.500, 370.320],
    ["M9", 331.500, 374.320],
    ["M9", 331.500, 378.320],
    ["M9", 321.500, 362.320],
    ["M9", 321.500, 366.320],
    ["M9", 321.500, 370.320],
    ["M9", 321.500, 374.320],
    ["M9", 321.500, 378.320],
    ["M9", 381.500, 12.320],
    ["M9", 381.500, 16.320],
    ["M9", 381.500, 20.320],
    ["M9", 381.500, 24.320],
    ["M9", 381.500, 28.320],
    ["M9", 371.500, 12.320],
    ["M9", 371.500, 16.320],
    ["M9", 371.500, 20.320],
    ["M9", 371.500, 24.320],
    ["M9", 371.500, 28.320],
    ["M9", 381.500, 112.320],
    ["M9", 381.500, 116.320],
    ["M9", 381.500, 120.320],
    ["M9", 381.500, 124.320],
    ["M9", 381.500, 128.320],
    ["M9", 371.500, 112.320],
    ["M9", 371.500, 116.320],
    ["M9", 371.500, 120.320],
    ["M9", 371.500, 124.320],
    ["M9", 371.500, 128.320],
    ["M9", 381.500, 212.320],
    ["M9", 381.500, 216.320],
    ["M9", 381.500, 220.320],
    ["M9", 381.500, 224.320],
    ["M9", 381.500, 228.320],
    ["M9", 371.500, 212.320],
    ["M9", 371.500, 216.320],
    ["M9", 371.500, 220.320],
    ["M9", 371.500, 224.320],
    ["M9", 371.500, 228.320],
    ["M9", 381.500, 312.320],
    ["M9", 381.500, 316.320],
    ["M9", 381.500, 320.320],
    ["M9", 381.500, 324.320],
    ["M9", 381.500, 328.320],
    ["M9", 371.500, 312.320],
    ["M9", 371.500, 316.320],
    ["M9", 371.500, 320.320],
    ["M9", 371.500, 324.320],
    ["M9", 371.500, 328.320],
    ["M9", 381.500, 412.320],
    ["M9", 381.500, 416.320],
    ["M9", 381.500, 420.320],
    ["M9", 381.500, 424.320],
    ["M9", 381.500, 428.320],
    ["M9", 371.500, 412.320],
    ["M9", 371.500, 416.320],
    ["M9", 371.500, 420.320],
    ["M9", 371.500, 424.320],
    ["M9", 371.500, 428.320],
    ["M9", 431.500, 62.320],
    ["M9", 431.500, 66.320],
    ["M9", 431.500, 70.320],
    ["M9", 431.500, 74.320],
    ["M9", 431.500, 78.320],
    ["M9", 421.500, 62.320],
    ["M9", 421.500, 66.320],
    ["M9", 421.500, 70.320],
    ["M9", 421.500, 74.320],
    ["M9", 421.500, 78.320],
    ["M9", 431.500, 162.320],
    ["M9", 431.500, 166.320],
    ["M9", 431.500, 170.320],
    ["M9", 431.500, 174.320],
    ["M9", 431.500, 178.320],
    ["M9", 421.500, 162.320],
    ["M9", 421.500, 166.320],
    ["M9", 421.500, 170.320],
    ["M9", 421.500, 174.320],
    ["M9", 421.500, 178.320],
    ["M9", 431.500, 262.320],
    ["M9", 431.500, 266.320],
    ["M9", 431.500, 270.320],
    ["M9", 431.500, 274.320],
    ["M9", 431.500, 278.320],
    ["M9", 421.500, 262.320],
    ["M9", 421.500, 266.320],
    ["M9", 421.500, 270.320],
    ["M9", 421.500, 274.320],
    ["M9", 421.500, 278.320],
    ["M9", 431.500, 362.320],
    ["M9", 431.500, 366.320],
    ["M9", 431.500, 370.320],
    ["M9", 431.500, 374.320],
    ["M9", 431.500, 378.320],
    ["M9", 421.500, 362.320],
    ["M9", 421.500, 366.320],
    ["M9", 421.500, 370.320],
    ["M9", 421.500, 374.320],
    ["M9", 421.500, 378.320],
    ["M9", 481.500, 12.320],
    ["M9", 481.500, 16.320],
    ["M9", 481.500, 20.320],
    ["M9", 481.500, 24.320],
    ["M9", 481.500, 28.320],
    ["M9", 471.500, 12.320],
    ["M9", 471.500, 16.320],
    ["M9", 471.500, 20.320],
    ["M9", 471.500, 24.320],
    ["M9", 471.500, 28.320],
    ["M9", 481.500, 112.320],
    ["M9", 481.500, 116.320],
    ["M9", 481.500, 120.320],
    ["M9", 481.500, 124.320],
    ["M9", 481.500, 128.320],
    ["M9", 471.500, 112.320],
    ["M9", 471.500, 116.320],
    ["M9", 471.500, 120.320],
    ["M9", 471.500, 124.320],
    ["M9", 471.500, 128.320],
    ["M9", 481.500, 212.320],
    ["M9", 481.500, 216.320],
    ["M9", 481.500, 220.320],
    ["M9", 481.500, 224.320],
    ["M9", 481.500, 228.320],
    ["M9", 471.500, 212.320],
    ["M9", 471.500, 216.320],
    ["M9", 471.500, 220.320],
    ["M9", 471.500, 224.320],
    ["M9", 471.500, 228.320],
    ["M9", 481.500, 312.320],
    ["M9", 481.500, 316.320],
    ["M9", 481.500, 320.320],
    ["M9", 481.500, 324.320],
    ["M9", 481.500, 328.320],
    ["M9", 471.500, 312.320],
    ["M9", 471.500, 316.320],
    ["M9", 471.500, 320.320],
    ["M9", 471.500, 324.320],
    ["M9", 471.500, 328.320],
    ["M9", 481.500, 412.320],
    ["M9", 481.500, 416.320],
    ["M9", 481.500, 420.320],
    ["M9", 481.500, 424.320],
    ["M9", 481.500, 428.320],
    ["M9", 471.500, 412.320],
    ["M9", 471.500, 416.320],
    ["M9", 471.500, 420.320],
    ["M9", 471.500, 424.320],
    ["M9", 471.500, 428.320],
    ["M9", 531.500, 62.320],
    ["M9", 531.500, 66.320],
    ["M9", 531.500, 70.320],
    ["M9", 531.500, 74.320],
    ["M9", 531.500, 78.320],
    ["M9", 521.500, 62.320],
    ["M9", 521.500, 66.320],
    ["M9", 521.500, 70.320],
    ["M9", 521.500, 74.320],
    ["M9", 521.500, 78.320],
    ["M9", 531.500, 162.320],
    ["M9", 531.500, 166.320],
    ["M9", 531.500, 170.320],
    ["M9", 531.500, 174.320],
    ["M9", 531.500, 178.320],
    ["M9", 521.500, 162.320],
    ["M9", 521.500, 166.320],
    ["M9", 521.500, 170.320],
    ["M9", 521.500, 174.320],
    ["M9", 521.500, 178.320],
    ["M9", 531.500, 262.320],
    ["M9", 531.500, 266.320],
    ["M9", 531.500, 270.320],
    ["M9", 531.500, 274.320],
    ["M9", 531.500, 278.320],
    ["M9", 521.500, 262.320],
    ["M9", 521.500, 266.320],
    ["M9", 521.500, 270.320],
    ["M9", 521.500, 274.320],
    ["M9", 521.500, 278.320],
    ["M9", 531.500, 362.320],
    ["M9", 531.500, 366.320],
    ["M9", 531.500, 370.320],
    ["M9", 531.500, 374.320],
    ["M9", 531.500, 378.320],
    ["M9", 521.500, 362.320],
    ["M9", 521.500, 366.320],
    ["M9", 521.500, 370.320],
    ["M9", 521.500, 374.320],
    ["M9", 521.500, 378.320],
    ["M9", 581.500, 12.320],
    ["M9", 581.500, 16.320],
    ["M9", 581.500, 20.320],
    ["M9", 581.500, 24.320],
    ["M9", 581.500, 28.320],
    ["M9", 571.500, 12.320],
    ["M9", 571.500, 16.320],
    ["M9", 571.500, 20.320],
    ["M9", 571.500, 24.320],
    ["M9", 571.500, 28.320],
    ["M9", 581.500, 112.320],
    ["M9", 581.500, 116.320],
    ["M9", 581.500, 120.320],
    ["M9", 581.500, 124.320],
    ["M9", 581.500, 128.320],
    ["M9", 571.500, 112.320],
    ["M9", 571.500, 116.320],
    ["M9", 571.500, 120.320],
    ["M9", 571.500, 124.320],
    ["M9", 571.500, 128.320],
    ["M9", 581.500, 212.320],
    ["M9", 581.500, 216.320],
    ["M9", 581.500, 220.320],
    ["M9", 581.500, 224.320],
    ["M9", 581.500, 228.320],
    ["M9", 571.500, 212.320],
    ["M9", 571.500, 216.320],
    ["M9", 571.500, 220.320],
    ["M9", 571.500, 224.320],
    ["M9", 571.500, 228.320],
    ["M9", 581.500, 312.320],
    ["M9", 581.500, 316.320],
    ["M9", 581.500, 320.320],
    ["M9", 581.500, 324.320],
    ["M9", 581.500, 328.320],
    ["M9", 571.500, 312.320],
    ["M9", 571.500, 316.320],
    ["M9", 571.500, 320.320],
    ["M9", 571.500, 324.320],
    ["M9", 571.500, 328.320],
    ["M9", 581.500, 412.320],
    ["M9", 581.500, 416.320],
    ["M9", 581.500, 420.320],
    ["M9", 581.500, 424.320],
    ["M9", 581.500, 428.320],
    ["M9", 571.500, 412.320],
    ["M9", 571.500, 416.320],
    ["M9", 571.500, 420.320],
    ["M9", 571.500, 424.320],
    ["M9", 571.500, 428.320],
    ["M9", 631.500, 62.320],
    ["M9", 631.500, 66.320],
    ["M9", 631.500, 70.320],
    ["M9", 631.500, 74.320],
    ["M9", 631.500, 78.320],
    ["M9", 621.500, 62.320],
    ["M9", 621.500, 66.320],
    ["M9", 621.500, 70.320],
    ["M9", 621.500, 74.320],
    ["M9", 621.500, 78.320],
    ["M9", 631.500, 162.320],
    ["M9", 631.500, 166.320],
    ["M9", 631.500, 170.320],
    ["M9", 631.500, 174.320],
    ["M9", 631.500, 178.320],
    ["M9", 621.500, 162.320],
    ["M9", 621.500, 166.320],
    ["M9", 621.500, 170.320],
    ["M9", 621.500, 174.320],
    ["M9", 621.500, 178.320],
    ["M9", 631.500, 262.320],
    ["M9", 631.500, 266.320],
    ["M9", 631.500, 270.320],
    ["M9", 631.500, 274.320],
    ["M9", 631.500, 278.320],
    ["M9", 621.500, 262.320],
    ["M9", 621.500, 266.320],
    ["M9", 621.500, 270.320],
    ["M9", 621.500, 274.320],
    ["M9", 621.500, 278.320],
    ["M9", 631.500, 362.320],
    ["M9", 631.500, 366.320],
    ["M9", 631.500, 370.320],
    ["M9", 631.500, 374.320],
    ["M9", 631.500, 378.320],
    ["M9", 621.500, 362.320],
    ["M9", 621.500, 366.320],
    ["M9", 621.500, 370.320],
    ["M9", 621.500, 374.320],
    ["M9", 621.500, 378.320],
    ["M9", 681.500, 12.320],
    ["M9", 681.500, 16.320],
    ["M9", 681.500, 20.320],
    ["M9", 681.500, 24.320],
    ["M9", 681.500, 28.320],
    ["M9", 671.500, 12.320],
    ["M9", 671.500, 16.320],
    ["M9", 671.500, 20.320],
    ["M9", 671.500, 24.320],
    ["M9", 671.500, 28.320],
    ["M9", 681.500, 112.320],
    ["M9", 681.500, 116.320],
    ["M9", 681.500, 120.320],
    ["M9", 681.500, 124.320],
    ["M9", 681.500, 128.320],
    ["M9", 671.500, 112.320],
    ["M9", 671.500, 116.320],
    ["M9", 671.500, 120.320],
    ["M9", 671.500, 124.320],
    ["M9", 671.500, 128.320],
    ["M9", 681.500, 212.320],
    ["M9", 681.500, 216.320],
    ["M9", 681.500, 220.320],
    ["M9", 681.500, 224.320],
    ["M9", 681.500, 228.320],
    ["M9", 671.500, 212.320],
    ["M9", 671.500, 216.320],
    ["M9", 671.500, 220.320],
    ["M9", 671.500, 224.320],
    ["M9", 671.500, 228.320],
    ["M9", 681.500, 312.320],
    ["M9", 681.500, 316.320],
    ["M9", 681.500, 320.320],
    ["M9", 681.500, 324.320],
    ["M9", 681.500, 328.320],
    ["M9", 671.500, 312.320],
    ["M9", 671.500, 316.320],
    ["M9", 671.500, 320.320],
    ["M9", 671.500, 324.320],
    ["M9", 671.500, 328.320],
    ["M9", 681.500, 412.320],
    ["M9", 681.500, 416.320],
    ["M9", 681.500, 420.320],
    ["M9", 681.500, 424.320],
    ["M9", 681.500, 428.320],
    ["M9", 671.500, 412.320],
    ["M9", 671.500, 416.320],
    ["M9", 671.500, 420.320],
    ["M9", 671.500, 424.320],
    ["M9", 671.500, 428.320],
    ["M9", 731.500, 62.320],
    ["M9", 731.500, 66.320],
    ["M9", 731.500, 70.320],
    ["M9", 731.500, 74.320],
    ["M9", 731.500, 78.320],
    ["M9", 721.500, 62.320],
    ["M9", 721.500, 66.320],
    ["M9", 721.500, 70.320],
    ["M9", 721.500, 74.320],
    ["M9", 721.500, 78.320],
    ["M9", 731.500, 162.320],
    ["M9", 731.500, 166.320],
    ["M9", 731.500, 170.320],
    ["M9", 731.500, 174.320],
    ["M9", 731.500, 178.320],
    ["M9", 721.500, 162.320],
    ["M9", 721.500, 166.320],
    ["M9", 721.500, 170.320],
    ["M9", 721.500, 174.320],
    ["M9", 721.500, 178.320],
    ["M9", 731.500, 262.320],
    ["M9", 731.500, 266.320],
    ["M9", 731.500, 270.320],
    ["M9", 731.500, 274.320],
    ["M9", 731.500, 278.320],
    ["M9", 721.500, 262.320],
    ["M9", 721.500, 266.320],
    ["M9", 721.500, 270.320],
    ["M9", 721.500, 274.320],
    ["M9", 721.500, 278.320],
    ["M9", 731.500, 362.320],
    ["M9", 731.500, 366.320],
    ["M9", 731.500, 370.320],
    ["M9", 731.500, 374.320],
    ["M9", 731.500, 378.320],
    ["M9", 721.500, 362.320],
    ["M9", 721.500, 366.320],
    ["M9", 721.500, 370.320],
    ["M9", 721.500, 374.320],
    ["M9", 721.500, 378.320],
    ["M9", 781.500, 12.320],
    ["M9", 781.500, 16.320],
    ["M9", 781.500, 20.320],
    ["M9", 781.500, 24.320],
    ["M9", 781.500, 28.320],
    ["M9", 771.500, 12.320],
    ["M9", 771.500, 16.320],
    ["M9", 771.500, 20.320],
    ["M9", 771.500, 24.320],
    ["M9", 771.500, 28.320],
    ["M9", 781.500, 112.320],
    ["M9", 781.500, 116.320],
    ["M9", 781.500, 120.320],
    ["M9", 781.500, 124.320],
    ["M9", 781.500, 128.320],
    ["M9", 771.500, 112.320],
    ["M9", 771.500, 116.320],
    ["M9", 771.500, 120.320],
    ["M9", 771.500, 124.320],
    ["M9", 771.500, 128.320],
    ["M9", 781.500, 212.320],
    ["M9", 781.500, 216.320],
    ["M9", 781.500, 220.320],
    ["M9", 781.500, 224.320],
    ["M9", 781.500, 228.320],
    ["M9", 771.500, 212.320],
    ["M9", 771.500, 216.320],
    ["M9", 771.500, 220.320],
    ["M9", 771.500, 224.320],
    ["M9", 771.500, 228.320],
    ["M9", 781.500, 312.320],
    ["M9", 781.500, 316.320],
    ["M9", 781.500, 320.320],
    ["M9", 781.500, 324.320],
    ["M9", 781.500, 328.320],
    ["M9", 771.500, 312.320],
    ["M9", 771.500, 316.320],
    ["M9", 771.500, 320.320],
    ["M9", 771.500, 324.320],
    ["M9", 771.500, 328.320],
    ["M9", 781.500, 412.320],
    ["M9", 781.500, 416.320],
    ["M9", 781.500, 420.320],
    ["M9", 781.500, 424.320],
    ["M9", 781.500, 428.320],
    ["M9", 771.500, 412.320],
    ["M9", 771.500, 416.320],
    ["M9", 771.500, 420.320],
    ["M9", 771.500, 424.320],
    ["M9", 771.500, 428.320],
    ["M9", 831.500, 62.320],
    ["M9", 831.500, 66.320],
    ["M9", 831.500, 70.320],
    ["M9", 831.500, 74.320],
    ["M9", 831.500, 78.320],
    ["M9", 821.500, 62.320],
    ["M9", 821.500, 66.320],
    ["M9", 821.500, 70.320],
    ["M9", 821.500, 74.320],
    ["M9", 821.500, 78.320],
    ["M9", 831.500, 162.320],
    ["M9", 831.500, 166.320],
    ["M9", 831.500, 170.320],
    ["M9", 831.500, 174.320],
    ["M9", 831.500, 178.320],
    ["M9", 821.500, 162.320],
    ["M9", 821.500, 166.320],
    ["M9", 821.500, 170.320],
    ["M9", 821.500, 174.320],
    ["M9", 821.500, 178.320],
    ["M9", 831.500, 262.320],
    ["M9", 831.500, 266.320],
    ["M9", 831.500, 270.320],
    ["M9", 831.500, 274.320],
    ["M9", 831.500, 278.320],
    ["M9", 821.500, 262.320],
    ["M9", 821.500, 266.320],
    ["M9", 821.500, 270.320],
    ["M9", 821.500, 274.320],
    ["M9", 821.500, 278.320],
    ["M9", 831.500, 362.320],
    ["M9", 831.500, 366.320],
    ["M9", 831.500, 370.320],
    ["M9", 831.500, 374.320],
    ["M9", 831.500, 378.320],
    ["M9", 821.500, 362.320],
    ["M9", 821.500, 366.320],
    ["M9", 821.500, 370.320],
    ["M9", 821.500, 374.320],
    ["M9", 821.500, 378.320],
    ["M9", 871.500, 12.320],
    ["M9", 871.500, 16.320],
    ["M9", 871.500, 20.320],
    ["M9", 871.500, 24.320],
    ["M9", 871.500, 28.320],
    ["M9", 871.500, 112.320],
    ["M9", 871.500, 116.320],
    ["M9", 871.500, 120.320],
    ["M9", 871.500, 124.320],
    ["M9", 871.500, 128.320],
    ["M9", 871.500, 212.320],
    ["M9", 871.500, 216.320],
    ["M9", 871.500, 220.320],
    ["M9", 871.500, 224.320],
    ["M9", 871.500, 228.320],
    ["M9", 871.500, 312.320],
    ["M9", 871.500, 316.320],
    ["M9", 871.500, 320.320],
    ["M9", 871.500, 324.320],
    ["M9", 871.500, 328.320],
    ["M9", 871.500, 412.320],
    ["M9", 871.500, 416.320],
    ["M9", 871.500, 420.320],
    ["M9", 871.500, 424.320],
    ["M9", 871.500, 428.320],
]
