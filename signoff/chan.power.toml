# Feed points of the supply: where the SoC's M8 straps, one of each rail every
# 30 um, cross our M7 straps. Written by signoff/power_sources.py from build/flow/results/asap7/chan/base/2_floorplan.def.
[power.sources]
VDD = [
  ["M7", 9.160, 15.000],
  ["M7", 9.160, 45.000],
  ["M7", 9.160, 75.000],
  ["M7", 9.160, 105.000],
  ["M7", 9.160, 135.000],
  ["M7", 19.160, 15.000],
  ["M7", 19.160, 45.000],
  ["M7", 19.160, 75.000],
  ["M7", 19.160, 105.000],
  ["M7", 19.160, 135.000],
  ["M7", 29.160, 15.000],
  ["M7", 29.160, 45.000],
  ["M7", 29.160, 75.000],
  ["M7", 29.160, 105.000],
  ["M7", 29.160, 135.000],
  ["M7", 39.160, 15.000],
  ["M7", 39.160, 45.000],
  ["M7", 39.160, 75.000],
  ["M7", 39.160, 105.000],
  ["M7", 39.160, 135.000],
  ["M7", 49.160, 15.000],
  ["M7", 49.160, 45.000],
  ["M7", 49.160, 75.000],
  ["M7", 49.160, 105.000],
  ["M7", 49.160, 135.000],
  ["M7", 59.160, 15.000],
  ["M7", 59.160, 45.000],
  ["M7", 59.160, 75.000],
  ["M7", 59.160, 105.000],
  ["M7", 59.160, 135.000],
  ["M7", 69.160, 15.000],
  ["M7", 69.160, 45.000],
  ["M7", 69.160, 75.000],
  ["M7", 69.160, 105.000],
  ["M7", 69.160, 135.000],
  ["M7", 79.160, 15.000],
  ["M7", 79.160, 45.000],
  ["M7", 79.160, 75.000],
  ["M7", 79.160, 105.000],
  ["M7", 79.160, 135.000],
  ["M7", 89.160, 15.000],
  ["M7", 89.160, 45.000],
  ["M7", 89.160, 75.000],
  ["M7", 89.160, 105.000],
  ["M7", 89.160, 135.000],
  ["M7", 99.160, 15.000],
  ["M7", 99.160, 45.000],
  ["M7", 99.160, 75.000],
  ["M7", 99.160, 105.000],
  ["M7", 99.160, 135.000],
  ["M7", 109.160, 15.000],
  ["M7", 109.160, 45.000],
  ["M7", 109.160, 75.000],
  ["M7", 109.160, 105.000],
  ["M7", 109.160, 135.000],
  ["M7", 119.160, 15.000],
  ["M7", 119.160, 45.000],
  ["M7", 119.160, 75.000],
  ["M7", 119.160, 105.000],
  ["M7", 119.160, 135.000],
  ["M7", 129.160, 15.000],
  ["M7", 129.160, 45.000],
  ["M7", 129.160, 75.000],
  ["M7", 129.160, 105.000],
  ["M7", 129.160, 135.000],
  ["M7", 139.160, 15.000],
  ["M7", 139.160, 45.000],
  ["M7", 139.160, 75.000],
  ["M7", 139.160, 105.000],
  ["M7", 139.160, 135.000],
  ["M7", 149.160, 15.000],
  ["M7", 149.160, 45.000],
  ["M7", 149.160, 75.000],
  ["M7", 149.160, 105.000],
  ["M7", 149.160, 135.000],
  ["M7", 159.160, 15.000],
  ["M7", 159.160, 45.000],
  ["M7", 159.160, 75.000],
  ["M7", 159.160, 105.000],
  ["M7", 159.160, 135.000],
  ["M7", 169.160, 15.000],
  ["M7", 169.160, 45.000],
  ["M7", 169.160, 75.000],
  ["M7", 169.160, 105.000],
  ["M7", 169.160, 135.000],
  ["M7", 179.160, 15.000],
  ["M7", 179.160, 45.000],
  ["M7", 179.160, 75.000],
  ["M7", 179.160, 105.000],
  ["M7", 179.160, 135.000],
  ["M7", 189.160, 15.000],
  ["M7", 189.160, 45.000],
  ["M7", 189.160, 75.000],
  ["M7", 189.160, 105.000],
  ["M7", 189.160, 135.000],
  ["M7", 199.160, 15.000],
  ["M7", 199.160, 45.000],
  ["M7", 199.160, 75.000],
  ["M7", 199.160, 105.000],
  ["M7", 199.160, 135.000],
  ["M7", 209.160, 15.000],
  ["M7", 209.160, 45.000],
  ["M7", 209.160, 75.000],
  ["M7", 209.160, 105.000],
  ["M7", 209.160, 135.000],
  ["M7", 219.160, 15.000],
  ["M7", 219.160, 45.000],
  ["M7", 219.160, 75.000],
  ["M7", 219.160, 105.000],
  ["M7", 219.160, 135.000],
]
VSS = [
  ["M7", 4.160, 30.000],
  ["M7", 4.160, 60.000],
  ["M7", 4.160, 90.000],
  ["M7", 4.160, 120.000],
  ["M7", 4.160, 150.000],
  ["M7", 14.160, 30.000],
  ["M7", 14.160, 60.000],
  ["M7", 14.160, 90.000],
  ["M7", 14.160, 120.000],
  ["M7", 14.160, 150.000],
  ["M7", 24.160, 30.000],
  ["M7", 24.160, 60.000],
  ["M7", 24.160, 90.000],
  ["M7", 24.160, 120.000],
  ["M7", 24.160, 150.000],
  ["M7", 34.160, 30.000],
  ["M7", 34.160, 60.000],
  ["M7", 34.160, 90.000],
  ["M7", 34.160, 120.000],
  ["M7", 34.160, 150.000],
  ["M7", 44.160, 30.000],
  ["M7", 44.160, 60.000],
  ["M7", 44.160, 90.000],
  ["M7", 44.160, 120.000],
  ["M7", 44.160, 150.000],
  ["M7", 54.160, 30.000],
  ["M7", 54.160, 60.000],
  ["M7", 54.160, 90.000],
  ["M7", 54.160, 120.000],
  ["M7", 54.160, 150.000],
  ["M7", 64.160, 30.000],
  ["M7", 64.160, 60.000],
  ["M7", 64.160, 90.000],
  ["M7", 64.160, 120.000],
  ["M7", 64.160, 150.000],
  ["M7", 74.160, 30.000],
  ["M7", 74.160, 60.000],
  ["M7", 74.160, 90.000],
  ["M7", 74.160, 120.000],
  ["M7", 74.160, 150.000],
  ["M7", 84.160, 30.000],
  ["M7", 84.160, 60.000],
  ["M7", 84.160, 90.000],
  ["M7", 84.160, 120.000],
  ["M7", 84.160, 150.000],
  ["M7", 94.160, 30.000],
  ["M7", 94.160, 60.000],
  ["M7", 94.160, 90.000],
  ["M7", 94.160, 120.000],
  ["M7", 94.160, 150.000],
  ["M7", 104.160, 30.000],
  ["M7", 104.160, 60.000],
  ["M7", 104.160, 90.000],
  ["M7", 104.160, 120.000],
  ["M7", 104.160, 150.000],
  ["M7", 114.160, 30.000],
  ["M7", 114.160, 60.000],
  ["M7", 114.160, 90.000],
  ["M7", 114.160, 120.000],
  ["M7", 114.160, 150.000],
  ["M7", 124.160, 30.000],
  ["M7", 124.160, 60.000],
  ["M7", 124.160, 90.000],
  ["M7", 124.160, 120.000],
  ["M7", 124.160, 150.000],
  ["M7", 134.160, 30.000],
  ["M7", 134.160, 60.000],
  ["M7", 134.160, 90.000],
  ["M7", 134.160, 120.000],
  ["M7", 134.160, 150.000],
  ["M7", 144.160, 30.000],
  ["M7", 144.160, 60.000],
  ["M7", 144.160, 90.000],
  ["M7", 144.160, 120.000],
  ["M7", 144.160, 150.000],
  ["M7", 154.160, 30.000],
  ["M7", 154.160, 60.000],
  ["M7", 154.160, 90.000],
  ["M7", 154.160, 120.000],
  ["M7", 154.160, 150.000],
  ["M7", 164.160, 30.000],
  ["M7", 164.160, 60.000],
  ["M7", 164.160, 90.000],
  ["M7", 164.160, 120.000],
  ["M7", 164.160, 150.000],
  ["M7", 174.160, 30.000],
  ["M7", 174.160, 60.000],
  ["M7", 174.160, 90.000],
  ["M7", 174.160, 120.000],
  ["M7", 174.160, 150.000],
  ["M7", 184.160, 30.000],
  ["M7", 184.160, 60.000],
  ["M7", 184.160, 90.000],
  ["M7", 184.160, 120.000],
  ["M7", 184.160, 150.000],
  ["M7", 194.160, 30.000],
  ["M7", 194.160, 60.000],
  ["M7", 194.160, 90.000],
  ["M7", 194.160, 120.000],
  ["M7", 194.160, 150.000],
  ["M7", 204.160, 30.000],
  ["M7", 204.160, 60.000],
  ["M7", 204.160, 90.000],
  ["M7", 204.160, 120.000],
  ["M7", 204.160, 150.000],
  ["M7", 214.160, 30.000],
  ["M7", 214.160, 60.000],
  ["M7", 214.160, 90.000],
  ["M7", 214.160, 120.000],
  ["M7", 214.160, 150.000],
  ["M7", 224.160, 30.000],
  ["M7", 224.160, 60.000],
  ["M7", 224.160, 90.000],
  ["M7", 224.160, 120.000],
  ["M7", 224.160, 150.000],
]
