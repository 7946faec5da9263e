include = "signoff/cce.limits.toml"
design = "designs/cce.json"
# Every tool of a run gets four times its time-out: the top reads six routed pipes flat
patience = 4

# Implementation
[files]
synth = "build/cce/synth.v"
odb = "build/cce/final.odb"
gds = "build/cce/final.gds"

# Supply bumps on a 43.2 um grid for each rail, the VSS grid offset by half a pitch both ways. Each
# bump's 16 um pad feeds seven points along its M9 strap (make bumps, scripts/bump_sources.tcl).
[power]
sources.VDD = [["M9", 4.832, 0.800], ["M9", 4.832, 3.200], ["M9", 4.832, 5.600], ["M9", 4.832, 8.000], ["M9", 4.832, 10.400], ["M9", 4.832, 12.800], ["M9", 4.832, 15.200], ["M9", 4.832, 44.000], ["M9", 4.832, 46.400], ["M9", 4.832, 48.800], ["M9", 4.832, 51.200], ["M9", 4.832, 53.600], ["M9", 4.832, 56.000], ["M9", 4.832, 58.400], ["M9", 4.832, 87.200], ["M9", 4.832, 89.600], ["M9", 4.832, 92.000], ["M9", 4.832, 94.400], ["M9", 4.832, 96.800], ["M9", 4.832, 99.200], ["M9", 4.832, 101.600], ["M9", 4.832, 130.400], ["M9", 4.832, 132.800], ["M9", 4.832, 135.200], ["M9", 4.832, 137.600], ["M9", 4.832, 140.000], ["M9", 4.832, 142.400], ["M9", 4.832, 144.800], ["M9", 4.832, 173.600], ["M9", 4.832, 176.000], ["M9", 4.832, 178.400], ["M9", 4.832, 180.800], ["M9", 4.832, 183.200], ["M9", 4.832, 185.600], ["M9", 4.832, 188.000], ["M9", 4.832, 216.800], ["M9", 4.832, 219.200], ["M9", 4.832, 221.600], ["M9", 4.832, 224.000], ["M9", 4.832, 226.400], ["M9", 4.832, 228.800], ["M9", 4.832, 231.200], ["M9", 4.832, 260.000], ["M9", 4.832, 262.400], ["M9", 4.832, 264.800], ["M9", 4.832, 267.200], ["M9", 4.832, 269.600], ["M9", 4.832, 272.000], ["M9", 4.832, 274.400], ["M9", 4.832, 303.200], ["M9", 4.832, 305.600], ["M9", 4.832, 308.000], ["M9", 4.832, 310.400], ["M9", 4.832, 312.800], ["M9", 4.832, 315.200], ["M9", 4.832, 317.600], ["M9", 48.032, 0.800], ["M9", 48.032, 3.200], ["M9", 48.032, 5.600], ["M9", 48.032, 8.000], ["M9", 48.032, 10.400], ["M9", 48.032, 12.800], ["M9", 48.032, 15.200], ["M9", 48.032, 44.000], ["M9", 48.032, 46.400], ["M9", 48.032, 48.800], ["M9", 48.032, 51.200], ["M9", 48.032, 53.600], ["M9", 48.032, 56.000], ["M9", 48.032, 58.400], ["M9", 48.032, 87.200], ["M9", 48.032, 89.600], ["M9", 48.032, 92.000], ["M9", 48.032, 94.400], ["M9", 48.032, 96.800], ["M9", 48.032, 99.200], ["M9", 48.032, 101.600], ["M9", 48.032, 130.400], ["M9", 48.032, 132.800], ["M9", 48.032, 135.200], ["M9", 48.032, 137.600], ["M9", 48.032, 140.000], ["M9", 48.032, 142.400], ["M9", 48.032, 144.800], ["M9", 48.032, 173.600], ["M9", 48.032, 176.000], ["M9", 48.032, 178.400], ["M9", 48.032, 180.800], ["M9", 48.032, 183.200], ["M9", 48.032, 185.600], ["M9", 48.032, 188.000], ["M9", 48.032, 216.800], ["M9", 48.032, 219.200], ["M9", 48.032, 221.600], ["M9", 48.032, 224.000], ["M9", 48.032, 226.400], ["M9", 48.032, 228.800], ["M9", 48.032, 231.200], ["M9", 48.032, 260.000], ["M9", 48.032, 262.400], ["M9", 48.032, 264.800], ["M9", 48.032, 267.200], ["M9", 48.032, 269.600], ["M9", 48.032, 272.000], ["M9", 48.032, 274.400], ["M9", 48.032, 303.200], ["M9", 48.032, 305.600], ["M9", 48.032, 308.000], ["M9", 48.032, 310.400], ["M9", 48.032, 312.800], ["M9", 48.032, 315.200], ["M9", 48.032, 317.600], ["M9", 91.232, 0.800], ["M9", 91.232, 3.200], ["M9", 91.232, 5.600], ["M9", 91.232, 8.000], ["M9", 91.232, 10.400], ["M9", 91.232, 12.800], ["M9", 91.232, 15.200], ["M9", 91.232, 44.000], ["M9", 91.232, 46.400], ["M9", 91.232, 48.800], ["M9", 91.232, 51.200], ["M9", 91.232, 53.600], ["M9", 91.232, 56.000], ["M9", 91.232, 58.400], ["M9", 91.232, 87.200], ["M9", 91.232, 89.600], ["M9", 91.232, 92.000], ["M9", 91.232, 94.400], ["M9", 91.232, 96.800], ["M9", 91.232, 99.200], ["M9", 91.232, 101.600], ["M9", 91.232, 130.400], ["M9", 91.232, 132.800], ["M9", 91.232, 135.200], ["M9", 91.232, 137.600], ["M9", 91.232, 140.000], ["M9", 91.232, 142.400], ["M9", 91.232, 144.800], ["M9", 91.232, 173.600], ["M9", 91.232, 176.000], ["M9", 91.232, 178.400], ["M9", 91.232, 180.800], ["M9", 91.232, 183.200], ["M9", 91.232, 185.600], ["M9", 91.232, 188.000], ["M9", 91.232, 216.800], ["M9", 91.232, 219.200], ["M9", 91.232, 221.600], ["M9", 91.232, 224.000], ["M9", 91.232, 226.400], ["M9", 91.232, 228.800], ["M9", 91.232, 231.200], ["M9", 91.232, 260.000], ["M9", 91.232, 262.400], ["M9", 91.232, 264.800], ["M9", 91.232, 267.200], ["M9", 91.232, 269.600], ["M9", 91.232, 272.000], ["M9", 91.232, 274.400], ["M9", 91.232, 303.200], ["M9", 91.232, 305.600], ["M9", 91.232, 308.000], ["M9", 91.232, 310.400], ["M9", 91.232, 312.800], ["M9", 91.232, 315.200], ["M9", 91.232, 317.600], ["M9", 134.432, 0.800], ["M9", 134.432, 3.200], ["M9", 134.432, 5.600], ["M9", 134.432, 8.000], ["M9", 134.432, 10.400], ["M9", 134.432, 12.800], ["M9", 134.432, 15.200], ["M9", 134.432, 44.000], ["M9", 134.432, 46.400], ["M9", 134.432, 48.800], ["M9", 134.432, 51.200], ["M9", 134.432, 53.600], ["M9", 134.432, 56.000], ["M9", 134.432, 58.400], ["M9", 134.432, 87.200], ["M9", 134.432, 89.600], ["M9", 134.432, 92.000], ["M9", 134.432, 94.400], ["M9", 134.432, 96.800], ["M9", 134.432, 99.200], ["M9", 134.432, 101.600], ["M9", 134.432, 130.400], ["M9", 134.432, 132.800], ["M9", 134.432, 135.200], ["M9", 134.432, 137.600], ["M9", 134.432, 140.000], ["M9", 134.432, 142.400], ["M9", 134.432, 144.800], ["M9", 134.432, 173.600], ["M9", 134.432, 176.000], ["M9", 134.432, 178.400], ["M9", 134.432, 180.800], ["M9", 134.432, 183.200], ["M9", 134.432, 185.600], ["M9", 134.432, 188.000], ["M9", 134.432, 216.800], ["M9", 134.432, 219.200], ["M9", 134.432, 221.600], ["M9", 134.432, 224.000], ["M9", 134.432, 226.400], ["M9", 134.432, 228.800], ["M9", 134.432, 231.200], ["M9", 134.432, 260.000], ["M9", 134.432, 262.400], ["M9", 134.432, 264.800], ["M9", 134.432, 267.200], ["M9", 134.432, 269.600], ["M9", 134.432, 272.000], ["M9", 134.432, 274.400], ["M9", 134.432, 303.200], ["M9", 134.432, 305.600], ["M9", 134.432, 308.000], ["M9", 134.432, 310.400], ["M9", 134.432, 312.800], ["M9", 134.432, 315.200], ["M9", 134.432, 317.600], ["M9", 177.632, 0.800], ["M9", 177.632, 3.200], ["M9", 177.632, 5.600], ["M9", 177.632, 8.000], ["M9", 177.632, 10.400], ["M9", 177.632, 12.800], ["M9", 177.632, 15.200], ["M9", 177.632, 44.000], ["M9", 177.632, 46.400], ["M9", 177.632, 48.800], ["M9", 177.632, 51.200], ["M9", 177.632, 53.600], ["M9", 177.632, 56.000], ["M9", 177.632, 58.400], ["M9", 177.632, 87.200], ["M9", 177.632, 89.600], ["M9", 177.632, 92.000], ["M9", 177.632, 94.400], ["M9", 177.632, 96.800], ["M9", 177.632, 99.200], ["M9", 177.632, 101.600], ["M9", 177.632, 130.400], ["M9", 177.632, 132.800], ["M9", 177.632, 135.200], ["M9", 177.632, 137.600], ["M9", 177.632, 140.000], ["M9", 177.632, 142.400], ["M9", 177.632, 144.800], ["M9", 177.632, 173.600], ["M9", 177.632, 176.000], ["M9", 177.632, 178.400], ["M9", 177.632, 180.800], ["M9", 177.632, 183.200], ["M9", 177.632, 185.600], ["M9", 177.632, 188.000], ["M9", 177.632, 216.800], ["M9", 177.632, 219.200], ["M9", 177.632, 221.600], ["M9", 177.632, 224.000], ["M9", 177.632, 226.400], ["M9", 177.632, 228.800], ["M9", 177.632, 231.200], ["M9", 177.632, 260.000], ["M9", 177.632, 262.400], ["M9", 177.632, 264.800], ["M9", 177.632, 267.200], ["M9", 177.632, 269.600], ["M9", 177.632, 272.000], ["M9", 177.632, 274.400], ["M9", 177.632, 303.200], ["M9", 177.632, 305.600], ["M9", 177.632, 308.000], ["M9", 177.632, 310.400], ["M9", 177.632, 312.800], ["M9", 177.632, 315.200], ["M9", 177.632, 317.600], ["M9", 220.832, 0.800], ["M9", 220.832, 3.200], ["M9", 220.832, 5.600], ["M9", 220.832, 8.000], ["M9", 220.832, 10.400], ["M9", 220.832, 12.800], ["M9", 220.832, 15.200], ["M9", 220.832, 44.000], ["M9", 220.832, 46.400], ["M9", 220.832, 48.800], ["M9", 220.832, 51.200], ["M9", 220.832, 53.600], ["M9", 220.832, 56.000], ["M9", 220.832, 58.400], ["M9", 220.832, 87.200], ["M9", 220.832, 89.600], ["M9", 220.832, 92.000], ["M9", 220.832, 94.400], ["M9", 220.832, 96.800], ["M9", 220.832, 99.200], ["M9", 220.832, 101.600], ["M9", 220.832, 130.400], ["M9", 220.832, 132.800], ["M9", 220.832, 135.200], ["M9", 220.832, 137.600], ["M9", 220.832, 140.000], ["M9", 220.832, 142.400], ["M9", 220.832, 144.800], ["M9", 220.832, 173.600], ["M9", 220.832, 176.000], ["M9", 220.832, 178.400], ["M9", 220.832, 180.800], ["M9", 220.832, 183.200], ["M9", 220.832, 185.600], ["M9", 220.832, 188.000], ["M9", 220.832, 216.800], ["M9", 220.832, 219.200], ["M9", 220.832, 221.600], ["M9", 220.832, 224.000], ["M9", 220.832, 226.400], ["M9", 220.832, 228.800], ["M9", 220.832, 231.200], ["M9", 220.832, 260.000], ["M9", 220.832, 262.400], ["M9", 220.832, 264.800], ["M9", 220.832, 267.200], ["M9", 220.832, 269.600], ["M9", 220.832, 272.000], ["M9", 220.832, 274.400], ["M9", 220.832, 303.200], ["M9", 220.832, 305.600], ["M9", 220.832, 308.000], ["M9", 220.832, 310.400], ["M9", 220.832, 312.800], ["M9", 220.832, 315.200], ["M9", 220.832, 317.600], ["M9", 264.032, 0.800], ["M9", 264.032, 3.200], ["M9", 264.032, 5.600], ["M9", 264.032, 8.000], ["M9", 264.032, 10.400], ["M9", 264.032, 12.800], ["M9", 264.032, 15.200], ["M9", 264.032, 44.000], ["M9", 264.032, 46.400], ["M9", 264.032, 48.800], ["M9", 264.032, 51.200], ["M9", 264.032, 53.600], ["M9", 264.032, 56.000], ["M9", 264.032, 58.400], ["M9", 264.032, 87.200], ["M9", 264.032, 89.600], ["M9", 264.032, 92.000], ["M9", 264.032, 94.400], ["M9", 264.032, 96.800], ["M9", 264.032, 99.200], ["M9", 264.032, 101.600], ["M9", 264.032, 130.400], ["M9", 264.032, 132.800], ["M9", 264.032, 135.200], ["M9", 264.032, 137.600], ["M9", 264.032, 140.000], ["M9", 264.032, 142.400], ["M9", 264.032, 144.800], ["M9", 264.032, 173.600], ["M9", 264.032, 176.000], ["M9", 264.032, 178.400], ["M9", 264.032, 180.800], ["M9", 264.032, 183.200], ["M9", 264.032, 185.600], ["M9", 264.032, 188.000], ["M9", 264.032, 216.800], ["M9", 264.032, 219.200], ["M9", 264.032, 221.600], ["M9", 264.032, 224.000], ["M9", 264.032, 226.400], ["M9", 264.032, 228.800], ["M9", 264.032, 231.200], ["M9", 264.032, 260.000], ["M9", 264.032, 262.400], ["M9", 264.032, 264.800], ["M9", 264.032, 267.200], ["M9", 264.032, 269.600], ["M9", 264.032, 272.000], ["M9", 264.032, 274.400], ["M9", 264.032, 303.200], ["M9", 264.032, 305.600], ["M9", 264.032, 308.000], ["M9", 264.032, 310.400], ["M9", 264.032, 312.800], ["M9", 264.032, 315.200], ["M9", 264.032, 317.600], ["M9", 307.232, 0.800], ["M9", 307.232, 3.200], ["M9", 307.232, 5.600], ["M9", 307.232, 8.000], ["M9", 307.232, 10.400], ["M9", 307.232, 12.800], ["M9", 307.232, 15.200], ["M9", 307.232, 44.000], ["M9", 307.232, 46.400], ["M9", 307.232, 48.800], ["M9", 307.232, 51.200], ["M9", 307.232, 53.600], ["M9", 307.232, 56.000], ["M9", 307.232, 58.400], ["M9", 307.232, 87.200], ["M9", 307.232, 89.600], ["M9", 307.232, 92.000], ["M9", 307.232, 94.400], ["M9", 307.232, 96.800], ["M9", 307.232, 99.200], ["M9", 307.232, 101.600], ["M9", 307.232, 130.400], ["M9", 307.232, 132.800], ["M9", 307.232, 135.200], ["M9", 307.232, 137.600], ["M9", 307.232, 140.000], ["M9", 307.232, 142.400], ["M9", 307.232, 144.800], ["M9", 307.232, 173.600], ["M9", 307.232, 176.000], ["M9", 307.232, 178.400], ["M9", 307.232, 180.800], ["M9", 307.232, 183.200], ["M9", 307.232, 185.600], ["M9", 307.232, 188.000], ["M9", 307.232, 216.800], ["M9", 307.232, 219.200], ["M9", 307.232, 221.600], ["M9", 307.232, 224.000], ["M9", 307.232, 226.400], ["M9", 307.232, 228.800], ["M9", 307.232, 231.200], ["M9", 307.232, 260.000], ["M9", 307.232, 262.400], ["M9", 307.232, 264.800], ["M9", 307.232, 267.200], ["M9", 307.232, 269.600], ["M9", 307.232, 272.000], ["M9", 307.232, 274.400], ["M9", 307.232, 303.200], ["M9", 307.232, 305.600], ["M9", 307.232, 308.000], ["M9", 307.232, 310.400], ["M9", 307.232, 312.800], ["M9", 307.232, 315.200], ["M9", 307.232, 317.600], ["M9", 350.432, 0.800], ["M9", 350.432, 3.200], ["M9", 350.432, 5.600], ["M9", 350.432, 8.000], ["M9", 350.432, 10.400], ["M9", 350.432, 12.800], ["M9", 350.432, 15.200], ["M9", 350.432, 44.000], ["M9", 350.432, 46.400], ["M9", 350.432, 48.800], ["M9", 350.432, 51.200], ["M9", 350.432, 53.600], ["M9", 350.432, 56.000], ["M9", 350.432, 58.400], ["M9", 350.432, 87.200], ["M9", 350.432, 89.600], ["M9", 350.432, 92.000], ["M9", 350.432, 94.400], ["M9", 350.432, 96.800], ["M9", 350.432, 99.200], ["M9", 350.432, 101.600], ["M9", 350.432, 130.400], ["M9", 350.432, 132.800], ["M9", 350.432, 135.200], ["M9", 350.432, 137.600], ["M9", 350.432, 140.000], ["M9", 350.432, 142.400], ["M9", 350.432, 144.800], ["M9", 350.432, 173.600], ["M9", 350.432, 176.000], ["M9", 350.432, 178.400], ["M9", 350.432, 180.800], ["M9", 350.432, 183.200], ["M9", 350.432, 185.600], ["M9", 350.432, 188.000], ["M9", 350.432, 216.800], ["M9", 350.432, 219.200], ["M9", 350.432, 221.600], ["M9", 350.432, 224.000], ["M9", 350.432, 226.400], ["M9", 350.432, 228.800], ["M9", 350.432, 231.200], ["M9", 350.432, 260.000], ["M9", 350.432, 262.400], ["M9", 350.432, 264.800], ["M9", 350.432, 267.200], ["M9", 350.432, 269.600], ["M9", 350.432, 272.000], ["M9", 350.432, 274.400], ["M9", 350.432, 303.200], ["M9", 350.432, 305.600], ["M9", 350.432, 308.000], ["M9", 350.432, 310.400], ["M9", 350.432, 312.800], ["M9", 350.432, 315.200], ["M9", 350.432, 317.600], ["M9", 393.632, 0.800], ["M9", 393.632, 3.200], ["M9", 393.632, 5.600], ["M9", 393.632, 8.000], ["M9", 393.632, 10.400], ["M9", 393.632, 12.800], ["M9", 393.632, 15.200], ["M9", 393.632, 44.000], ["M9", 393.632, 46.400], ["M9", 393.632, 48.800], ["M9", 393.632, 51.200], ["M9", 393.632, 53.600], ["M9", 393.632, 56.000], ["M9", 393.632, 58.400], ["M9", 393.632, 87.200], ["M9", 393.632, 89.600], ["M9", 393.632, 92.000], ["M9", 393.632, 94.400], ["M9", 393.632, 96.800], ["M9", 393.632, 99.200], ["M9", 393.632, 101.600], ["M9", 393.632, 130.400], ["M9", 393.632, 132.800], ["M9", 393.632, 135.200], ["M9", 393.632, 137.600], ["M9", 393.632, 140.000], ["M9", 393.632, 142.400], ["M9", 393.632, 144.800], ["M9", 393.632, 173.600], ["M9", 393.632, 176.000], ["M9", 393.632, 178.400], ["M9", 393.632, 180.800], ["M9", 393.632, 183.200], ["M9", 393.632, 185.600], ["M9", 393.632, 188.000], ["M9", 393.632, 216.800], ["M9", 393.632, 219.200], ["M9", 393.632, 221.600], ["M9", 393.632, 224.000], ["M9", 393.632, 226.400], ["M9", 393.632, 228.800], ["M9", 393.632, 231.200], ["M9", 393.632, 260.000], ["M9", 393.632, 262.400], ["M9", 393.632, 264.800], ["M9", 393.632, 267.200], ["M9", 393.632, 269.600], ["M9", 393.632, 272.000], ["M9", 393.632, 274.400], ["M9", 393.632, 303.200], ["M9", 393.632, 305.600], ["M9", 393.632, 308.000], ["M9", 393.632, 310.400], ["M9", 393.632, 312.800], ["M9", 393.632, 315.200], ["M9", 393.632, 317.600], ["M9", 436.832, 0.800], ["M9", 436.832, 3.200], ["M9", 436.832, 5.600], ["M9", 436.832, 8.000], ["M9", 436.832, 10.400], ["M9", 436.832, 12.800], ["M9", 436.832, 15.200], ["M9", 436.832, 44.000], ["M9", 436.832, 46.400], ["M9", 436.832, 48.800], ["M9", 436.832, 51.200], ["M9", 436.832, 53.600], ["M9", 436.832, 56.000], ["M9", 436.832, 58.400], ["M9", 436.832, 87.200], ["M9", 436.832, 89.600], ["M9", 436.832, 92.000], ["M9", 436.832, 94.400], ["M9", 436.832, 96.800], ["M9", 436.832, 99.200], ["M9", 436.832, 101.600], ["M9", 436.832, 130.400], ["M9", 436.832, 132.800], ["M9", 436.832, 135.200], ["M9", 436.832, 137.600], ["M9", 436.832, 140.000], ["M9", 436.832, 142.400], ["M9", 436.832, 144.800], ["M9", 436.832, 173.600], ["M9", 436.832, 176.000], ["M9", 436.832, 178.400], ["M9", 436.832, 180.800], ["M9", 436.832, 183.200], ["M9", 436.832, 185.600], ["M9", 436.832, 188.000], ["M9", 436.832, 216.800], ["M9", 436.832, 219.200], ["M9", 436.832, 221.600], ["M9", 436.832, 224.000], ["M9", 436.832, 226.400], ["M9", 436.832, 228.800], ["M9", 436.832, 231.200], ["M9", 436.832, 260.000], ["M9", 436.832, 262.400], ["M9", 436.832, 264.800], ["M9", 436.832, 267.200], ["M9", 436.832, 269.600], ["M9", 436.832, 272.000], ["M9", 436.832, 274.400], ["M9", 436.832, 303.200], ["M9", 436.832, 305.600], ["M9", 436.832, 308.000], ["M9", 436.832, 310.400], ["M9", 436.832, 312.800], ["M9", 436.832, 315.200], ["M9", 436.832, 317.600]]
sources.VSS = [["M9", 24.032, 22.400], ["M9", 24.032, 24.800], ["M9", 24.032, 27.200], ["M9", 24.032, 29.600], ["M9", 24.032, 32.000], ["M9", 24.032, 34.400], ["M9", 24.032, 36.800], ["M9", 24.032, 65.600], ["M9", 24.032, 68.000], ["M9", 24.032, 70.400], ["M9", 24.032, 72.800], ["M9", 24.032, 75.200], ["M9", 24.032, 77.600], ["M9", 24.032, 80.000], ["M9", 24.032, 108.800], ["M9", 24.032, 111.200], ["M9", 24.032, 113.600], ["M9", 24.032, 116.000], ["M9", 24.032, 118.400], ["M9", 24.032, 120.800], ["M9", 24.032, 123.200], ["M9", 24.032, 152.000], ["M9", 24.032, 154.400], ["M9", 24.032, 156.800], ["M9", 24.032, 159.200], ["M9", 24.032, 161.600], ["M9", 24.032, 164.000], ["M9", 24.032, 166.400], ["M9", 24.032, 195.200], ["M9", 24.032, 197.600], ["M9", 24.032, 200.000], ["M9", 24.032, 202.400], ["M9", 24.032, 204.800], ["M9", 24.032, 207.200], ["M9", 24.032, 209.600], ["M9", 24.032, 238.400], ["M9", 24.032, 240.800], ["M9", 24.032, 243.200], ["M9", 24.032, 245.600], ["M9", 24.032, 248.000], ["M9", 24.032, 250.400], ["M9", 24.032, 252.800], ["M9", 24.032, 281.600], ["M9", 24.032, 284.000], ["M9", 24.032, 286.400], ["M9", 24.032, 288.800], ["M9", 24.032, 291.200], ["M9", 24.032, 293.600], ["M9", 24.032, 296.000], ["M9", 67.232, 22.400], ["M9", 67.232, 24.800], ["M9", 67.232, 27.200], ["M9", 67.232, 29.600], ["M9", 67.232, 32.000], ["M9", 67.232, 34.400], ["M9", 67.232, 36.800], ["M9", 67.232, 65.600], ["M9", 67.232, 68.000], ["M9", 67.232, 70.400], ["M9", 67.232, 72.800], ["M9", 67.232, 75.200], ["M9", 67.232, 77.600], ["M9", 67.232, 80.000], ["M9", 67.232, 108.800], ["M9", 67.232, 111.200], ["M9", 67.232, 113.600], ["M9", 67.232, 116.000], ["M9", 67.232, 118.400], ["M9", 67.232, 120.800], ["M9", 67.232, 123.200], ["M9", 67.232, 152.000], ["M9", 67.232, 154.400], ["M9", 67.232, 156.800], ["M9", 67.232, 159.200], ["M9", 67.232, 161.600], ["M9", 67.232, 164.000], ["M9", 67.232, 166.400], ["M9", 67.232, 195.200], ["M9", 67.232, 197.600], ["M9", 67.232, 200.000], ["M9", 67.232, 202.400], ["M9", 67.232, 204.800], ["M9", 67.232, 207.200], ["M9", 67.232, 209.600], ["M9", 67.232, 238.400], ["M9", 67.232, 240.800], ["M9", 67.232, 243.200], ["M9", 67.232, 245.600], ["M9", 67.232, 248.000], ["M9", 67.232, 250.400], ["M9", 67.232, 252.800], ["M9", 67.232, 281.600], ["M9", 67.232, 284.000], ["M9", 67.232, 286.400], ["M9", 67.232, 288.800], ["M9", 67.232, 291.200], ["M9", 67.232, 293.600], ["M9", 67.232, 296.000], ["M9", 110.432, 22.400], ["M9", 110.432, 24.800], ["M9", 110.432, 27.200], ["M9", 110.432, 29.600], ["M9", 110.432, 32.000], ["M9", 110.432, 34.400], ["M9", 110.432, 36.800], ["M9", 110.432, 65.600], ["M9", 110.432, 68.000], ["M9", 110.432, 70.400], ["M9", 110.432, 72.800], ["M9", 110.432, 75.200], ["M9", 110.432, 77.600], ["M9", 110.432, 80.000], ["M9", 110.432, 108.800], ["M9", 110.432, 111.200], ["M9", 110.432, 113.600], ["M9", 110.432, 116.000], ["M9", 110.432, 118.400], ["M9", 110.432, 120.800], ["M9", 110.432, 123.200], ["M9", 110.432, 152.000], ["M9", 110.432, 154.400], ["M9", 110.432, 156.800], ["M9", 110.432, 159.200], ["M9", 110.432, 161.600], ["M9", 110.432, 164.000], ["M9", 110.432, 166.400], ["M9", 110.432, 195.200], ["M9", 110.432, 197.600], ["M9", 110.432, 200.000], ["M9", 110.432, 202.400], ["M9", 110.432, 204.800], ["M9", 110.432, 207.200], ["M9", 110.432, 209.600], ["M9", 110.432, 238.400], ["M9", 110.432, 240.800], ["M9", 110.432, 243.200], ["M9", 110.432, 245.600], ["M9", 110.432, 248.000], ["M9", 110.432, 250.400], ["M9", 110.432, 252.800], ["M9", 110.432, 281.600], ["M9", 110.432, 284.000], ["M9", 110.432, 286.400], ["M9", 110.432, 288.800], ["M9", 110.432, 291.200], ["M9", 110.432, 293.600], ["M9", 110.432, 296.000], ["M9", 153.632, 22.400], ["M9", 153.632, 24.800], ["M9", 153.632, 27.200], ["M9", 153.632, 29.600], ["M9", 153.632, 32.000], ["M9", 153.632, 34.400], ["M9", 153.632, 36.800], ["M9", 153.632, 65.600], ["M9", 153.632, 68.000], ["M9", 153.632, 70.400], ["M9", 153.632, 72.800], ["M9", 153.632, 75.200], ["M9", 153.632, 77.600], ["M9", 153.632, 80.000], ["M9", 153.632, 108.800], ["M9", 153.632, 111.200], ["M9", 153.632, 113.600], ["M9", 153.632, 116.000], ["M9", 153.632, 118.400], ["M9", 153.632, 120.800], ["M9", 153.632, 123.200], ["M9", 153.632, 152.000], ["M9", 153.632, 154.400], ["M9", 153.632, 156.800], ["M9", 153.632, 159.200], ["M9", 153.632, 161.600], ["M9", 153.632, 164.000], ["M9", 153.632, 166.400], ["M9", 153.632, 195.200], ["M9", 153.632, 197.600], ["M9", 153.632, 200.000], ["M9", 153.632, 202.400], ["M9", 153.632, 204.800], ["M9", 153.632, 207.200], ["M9", 153.632, 209.600], ["M9", 153.632, 238.400], ["M9", 153.632, 240.800], ["M9", 153.632, 243.200], ["M9", 153.632, 245.600], ["M9", 153.632, 248.000], ["M9", 153.632, 250.400], ["M9", 153.632, 252.800], ["M9", 153.632, 281.600], ["M9", 153.632, 284.000], ["M9", 153.632, 286.400], ["M9", 153.632, 288.800], ["M9", 153.632, 291.200], ["M9", 153.632, 293.600], ["M9", 153.632, 296.000], ["M9", 196.832, 22.400], ["M9", 196.832, 24.800], ["M9", 196.832, 27.200], ["M9", 196.832, 29.600], ["M9", 196.832, 32.000], ["M9", 196.832, 34.400], ["M9", 196.832, 36.800], ["M9", 196.832, 65.600], ["M9", 196.832, 68.000], ["M9", 196.832, 70.400], ["M9", 196.832, 72.800], ["M9", 196.832, 75.200], ["M9", 196.832, 77.600], ["M9", 196.832, 80.000], ["M9", 196.832, 108.800], ["M9", 196.832, 111.200], ["M9", 196.832, 113.600], ["M9", 196.832, 116.000], ["M9", 196.832, 118.400], ["M9", 196.832, 120.800], ["M9", 196.832, 123.200], ["M9", 196.832, 152.000], ["M9", 196.832, 154.400], ["M9", 196.832, 156.800], ["M9", 196.832, 159.200], ["M9", 196.832, 161.600], ["M9", 196.832, 164.000], ["M9", 196.832, 166.400], ["M9", 196.832, 195.200], ["M9", 196.832, 197.600], ["M9", 196.832, 200.000], ["M9", 196.832, 202.400], ["M9", 196.832, 204.800], ["M9", 196.832, 207.200], ["M9", 196.832, 209.600], ["M9", 196.832, 238.400], ["M9", 196.832, 240.800], ["M9", 196.832, 243.200], ["M9", 196.832, 245.600], ["M9", 196.832, 248.000], ["M9", 196.832, 250.400], ["M9", 196.832, 252.800], ["M9", 196.832, 281.600], ["M9", 196.832, 284.000], ["M9", 196.832, 286.400], ["M9", 196.832, 288.800], ["M9", 196.832, 291.200], ["M9", 196.832, 293.600], ["M9", 196.832, 296.000], ["M9", 240.032, 22.400], ["M9", 240.032, 24.800], ["M9", 240.032, 27.200], ["M9", 240.032, 29.600], ["M9", 240.032, 32.000], ["M9", 240.032, 34.400], ["M9", 240.032, 36.800], ["M9", 240.032, 65.600], ["M9", 240.032, 68.000], ["M9", 240.032, 70.400], ["M9", 240.032, 72.800], ["M9", 240.032, 75.200], ["M9", 240.032, 77.600], ["M9", 240.032, 80.000], ["M9", 240.032, 108.800], ["M9", 240.032, 111.200], ["M9", 240.032, 113.600], ["M9", 240.032, 116.000], ["M9", 240.032, 118.400], ["M9", 240.032, 120.800], ["M9", 240.032, 123.200], ["M9", 240.032, 152.000], ["M9", 240.032, 154.400], ["M9", 240.032, 156.800], ["M9", 240.032, 159.200], ["M9", 240.032, 161.600], ["M9", 240.032, 164.000], ["M9", 240.032, 166.400], ["M9", 240.032, 195.200], ["M9", 240.032, 197.600], ["M9", 240.032, 200.000], ["M9", 240.032, 202.400], ["M9", 240.032, 204.800], ["M9", 240.032, 207.200], ["M9", 240.032, 209.600], ["M9", 240.032, 238.400], ["M9", 240.032, 240.800], ["M9", 240.032, 243.200], ["M9", 240.032, 245.600], ["M9", 240.032, 248.000], ["M9", 240.032, 250.400], ["M9", 240.032, 252.800], ["M9", 240.032, 281.600], ["M9", 240.032, 284.000], ["M9", 240.032, 286.400], ["M9", 240.032, 288.800], ["M9", 240.032, 291.200], ["M9", 240.032, 293.600], ["M9", 240.032, 296.000], ["M9", 283.232, 22.400], ["M9", 283.232, 24.800], ["M9", 283.232, 27.200], ["M9", 283.232, 29.600], ["M9", 283.232, 32.000], ["M9", 283.232, 34.400], ["M9", 283.232, 36.800], ["M9", 283.232, 65.600], ["M9", 283.232, 68.000], ["M9", 283.232, 70.400], ["M9", 283.232, 72.800], ["M9", 283.232, 75.200], ["M9", 283.232, 77.600], ["M9", 283.232, 80.000], ["M9", 283.232, 108.800], ["M9", 283.232, 111.200], ["M9", 283.232, 113.600], ["M9", 283.232, 116.000], ["M9", 283.232, 118.400], ["M9", 283.232, 120.800], ["M9", 283.232, 123.200], ["M9", 283.232, 152.000], ["M9", 283.232, 154.400], ["M9", 283.232, 156.800], ["M9", 283.232, 159.200], ["M9", 283.232, 161.600], ["M9", 283.232, 164.000], ["M9", 283.232, 166.400], ["M9", 283.232, 195.200], ["M9", 283.232, 197.600], ["M9", 283.232, 200.000], ["M9", 283.232, 202.400], ["M9", 283.232, 204.800], ["M9", 283.232, 207.200], ["M9", 283.232, 209.600], ["M9", 283.232, 238.400], ["M9", 283.232, 240.800], ["M9", 283.232, 243.200], ["M9", 283.232, 245.600], ["M9", 283.232, 248.000], ["M9", 283.232, 250.400], ["M9", 283.232, 252.800], ["M9", 283.232, 281.600], ["M9", 283.232, 284.000], ["M9", 283.232, 286.400], ["M9", 283.232, 288.800], ["M9", 283.232, 291.200], ["M9", 283.232, 293.600], ["M9", 283.232, 296.000], ["M9", 326.432, 22.400], ["M9", 326.432, 24.800], ["M9", 326.432, 27.200], ["M9", 326.432, 29.600], ["M9", 326.432, 32.000], ["M9", 326.432, 34.400], ["M9", 326.432, 36.800], ["M9", 326.432, 65.600], ["M9", 326.432, 68.000], ["M9", 326.432, 70.400], ["M9", 326.432, 72.800], ["M9", 326.432, 75.200], ["M9", 326.432, 77.600], ["M9", 326.432, 80.000], ["M9", 326.432, 108.800], ["M9", 326.432, 111.200], ["M9", 326.432, 113.600], ["M9", 326.432, 116.000], ["M9", 326.432, 118.400], ["M9", 326.432, 120.800], ["M9", 326.432, 123.200], ["M9", 326.432, 152.000], ["M9", 326.432, 154.400], ["M9", 326.432, 156.800], ["M9", 326.432, 159.200], ["M9", 326.432, 161.600], ["M9", 326.432, 164.000], ["M9", 326.432, 166.400], ["M9", 326.432, 195.200], ["M9", 326.432, 197.600], ["M9", 326.432, 200.000], ["M9", 326.432, 202.400], ["M9", 326.432, 204.800], ["M9", 326.432, 207.200], ["M9", 326.432, 209.600], ["M9", 326.432, 238.400], ["M9", 326.432, 240.800], ["M9", 326.432, 243.200], ["M9", 326.432, 245.600], ["M9", 326.432, 248.000], ["M9", 326.432, 250.400], ["M9", 326.432, 252.800], ["M9", 326.432, 281.600], ["M9", 326.432, 284.000], ["M9", 326.432, 286.400], ["M9", 326.432, 288.800], ["M9", 326.432, 291.200], ["M9", 326.432, 293.600], ["M9", 326.432, 296.000], ["M9", 369.632, 22.400], ["M9", 369.632, 24.800], ["M9", 369.632, 27.200], ["M9", 369.632, 29.600], ["M9", 369.632, 32.000], ["M9", 369.632, 34.400], ["M9", 369.632, 36.800], ["M9", 369.632, 65.600], ["M9", 369.632, 68.000], ["M9", 369.632, 70.400], ["M9", 369.632, 72.800], ["M9", 369.632, 75.200], ["M9", 369.632, 77.600], ["M9", 369.632, 80.000], ["M9", 369.632, 108.800], ["M9", 369.632, 111.200], ["M9", 369.632, 113.600], ["M9", 369.632, 116.000], ["M9", 369.632, 118.400], ["M9", 369.632, 120.800], ["M9", 369.632, 123.200], ["M9", 369.632, 152.000], ["M9", 369.632, 154.400], ["M9", 369.632, 156.800], ["M9", 369.632, 159.200], ["M9", 369.632, 161.600], ["M9", 369.632, 164.000], ["M9", 369.632, 166.400], ["M9", 369.632, 195.200], ["M9", 369.632, 197.600], ["M9", 369.632, 200.000], ["M9", 369.632, 202.400], ["M9", 369.632, 204.800], ["M9", 369.632, 207.200], ["M9", 369.632, 209.600], ["M9", 369.632, 238.400], ["M9", 369.632, 240.800], ["M9", 369.632, 243.200], ["M9", 369.632, 245.600], ["M9", 369.632, 248.000], ["M9", 369.632, 250.400], ["M9", 369.632, 252.800], ["M9", 369.632, 281.600], ["M9", 369.632, 284.000], ["M9", 369.632, 286.400], ["M9", 369.632, 288.800], ["M9", 369.632, 291.200], ["M9", 369.632, 293.600], ["M9", 369.632, 296.000], ["M9", 412.832, 22.400], ["M9", 412.832, 24.800], ["M9", 412.832, 27.200], ["M9", 412.832, 29.600], ["M9", 412.832, 32.000], ["M9", 412.832, 34.400], ["M9", 412.832, 36.800], ["M9", 412.832, 65.600], ["M9", 412.832, 68.000], ["M9", 412.832, 70.400], ["M9", 412.832, 72.800], ["M9", 412.832, 75.200], ["M9", 412.832, 77.600], ["M9", 412.832, 80.000], ["M9", 412.832, 108.800], ["M9", 412.832, 111.200], ["M9", 412.832, 113.600], ["M9", 412.832, 116.000], ["M9", 412.832, 118.400], ["M9", 412.832, 120.800], ["M9", 412.832, 123.200], ["M9", 412.832, 152.000], ["M9", 412.832, 154.400], ["M9", 412.832, 156.800], ["M9", 412.832, 159.200], ["M9", 412.832, 161.600], ["M9", 412.832, 164.000], ["M9", 412.832, 166.400], ["M9", 412.832, 195.200], ["M9", 412.832, 197.600], ["M9", 412.832, 200.000], ["M9", 412.832, 202.400], ["M9", 412.832, 204.800], ["M9", 412.832, 207.200], ["M9", 412.832, 209.600], ["M9", 412.832, 238.400], ["M9", 412.832, 240.800], ["M9", 412.832, 243.200], ["M9", 412.832, 245.600], ["M9", 412.832, 248.000], ["M9", 412.832, 250.400], ["M9", 412.832, 252.800], ["M9", 412.832, 281.600], ["M9", 412.832, 284.000], ["M9", 412.832, 286.400], ["M9", 412.832, 288.800], ["M9", 412.832, 291.200], ["M9", 412.832, 293.600], ["M9", 412.832, 296.000], ["M9", 456.032, 22.400], ["M9", 456.032, 24.800], ["M9", 456.032, 27.200], ["M9", 456.032, 29.600], ["M9", 456.032, 32.000], ["M9", 456.032, 34.400], ["M9", 456.032, 36.800], ["M9", 456.032, 65.600], ["M9", 456.032, 68.000], ["M9", 456.032, 70.400], ["M9", 456.032, 72.800], ["M9", 456.032, 75.200], ["M9", 456.032, 77.600], ["M9", 456.032, 80.000], ["M9", 456.032, 108.800], ["M9", 456.032, 111.200], ["M9", 456.032, 113.600], ["M9", 456.032, 116.000], ["M9", 456.032, 118.400], ["M9", 456.032, 120.800], ["M9", 456.032, 123.200], ["M9", 456.032, 152.000], ["M9", 456.032, 154.400], ["M9", 456.032, 156.800], ["M9", 456.032, 159.200], ["M9", 456.032, 161.600], ["M9", 456.032, 164.000], ["M9", 456.032, 166.400], ["M9", 456.032, 195.200], ["M9", 456.032, 197.600], ["M9", 456.032, 200.000], ["M9", 456.032, 202.400], ["M9", 456.032, 204.800], ["M9", 456.032, 207.200], ["M9", 456.032, 209.600], ["M9", 456.032, 238.400], ["M9", 456.032, 240.800], ["M9", 456.032, 243.200], ["M9", 456.032, 245.600], ["M9", 456.032, 248.000], ["M9", 456.032, 250.400], ["M9", 456.032, 252.800], ["M9", 456.032, 281.600], ["M9", 456.032, 284.000], ["M9", 456.032, 286.400], ["M9", 456.032, 288.800], ["M9", 456.032, 291.200], ["M9", 456.032, 293.600], ["M9", 456.032, 296.000]]

[[mode]]
name = "func"
sdc = ["constraints/cce.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cce.sdc"]
vars = { sdc_mode = "shift" }

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.sv"]

# The routed pipe, by its abstract, its GDS and one timing view a corner
[[macro]]
name = "cce_pipe"
lef = "build/cce_pipe/cce_pipe.lef"
gds = "build/cce_pipe/final.gds"
lib = { slow = "build/cce_pipe/cce_pipe_SS.lib", typical = "build/cce_pipe/cce_pipe_TT.lib", fast = "build/cce_pipe/cce_pipe_FF.lib" }

# AHB-Lite inputs that the slave has no use for: burst and protection information, the sequential
# bit of the transfer type (every transfer is taken alone), and the write data above the control
# register's one writable bit
[[allow]]
what = "unread_input"
names = [
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]",
  "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
  "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the status slave reads only htrans[1], and only bit 0 of the write data; it serves single transfers of any burst and protection alike"

[[inserted]]
# The pipes' scan inputs are tied low in the RTL and joined to the chains in the layout; in the
# functional comparison they are held at 0 as the RTL has them (the chains: make scan-shift-cce)
hold = { scan_en = 0, scan_mode = 0, "cce_pipe/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings between clk and hclk, by the flat register instances
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg", "core_reset_n_reg"]
reason = "four-phase request and acknowledge, and the core reset state seen by the hclk side"

[[crossing]]
scheme = "qualified"
from = ["held_address*_reg", "held_write_reg", "held_write_data_reg"]
reason = "held with the request; the core captures it once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["read_data*_reg", "access_error_reg"]
reason = "held with the acknowledge; the hclk side reads them once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and enters a two-flop synchronizer"
