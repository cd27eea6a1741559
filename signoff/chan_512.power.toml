# Feed points of the supply: where the SoC's M8 straps, one of each rail every
# 30 um, cross our M7 straps. Written by signoff/power_sources.py from build/flow/results/asap7/chan/512/2_floorplan.def.
[power.sources]
VDD = [
  ["M7", 6.660, 15.000],
  ["M7", 6.660, 45.000],
  ["M7", 6.660, 75.000],
  ["M7", 6.660, 105.000],
  ["M7", 6.660, 135.000],
  ["M7", 11.660, 15.000],
  ["M7", 11.660, 45.000],
  ["M7", 11.660, 75.000],
  ["M7", 11.660, 105.000],
  ["M7", 11.660, 135.000],
  ["M7", 16.660, 15.000],
  ["M7", 16.660, 45.000],
  ["M7", 16.660, 75.000],
  ["M7", 16.660, 105.000],
  ["M7", 16.660, 135.000],
  ["M7", 21.660, 15.000],
  ["M7", 21.660, 45.000],
  ["M7", 21.660, 75.000],
  ["M7", 21.660, 105.000],
  ["M7", 21.660, 135.000],
  ["M7", 26.660, 15.000],
  ["M7", 26.660, 45.000],
  ["M7", 26.660, 75.000],
  ["M7", 26.660, 105.000],
  ["M7", 26.660, 135.000],
  ["M7", 31.660, 15.000],
  ["M7", 31.660, 45.000],
  ["M7", 31.660, 75.000],
  ["M7", 31.660, 105.000],
  ["M7", 31.660, 135.000],
  ["M7", 36.660, 15.000],
  ["M7", 36.660, 45.000],
  ["M7", 36.660, 75.000],
  ["M7", 36.660, 105.000],
  ["M7", 36.660, 135.000],
  ["M7", 41.660, 15.000],
  ["M7", 41.660, 45.000],
  ["M7", 41.660, 75.000],
  ["M7", 41.660, 105.000],
  ["M7", 41.660, 135.000],
  ["M7", 46.660, 15.000],
  ["M7", 46.660, 45.000],
  ["M7", 46.660, 75.000],
  ["M7", 46.660, 105.000],
  ["M7", 46.660, 135.000],
  ["M7", 51.660, 15.000],
  ["M7", 51.660, 45.000],
  ["M7", 51.660, 75.000],
  ["M7", 51.660, 105.000],
  ["M7", 51.660, 135.000],
  ["M7", 56.660, 15.000],
  ["M7", 56.660, 45.000],
  ["M7", 56.660, 75.000],
  ["M7", 56.660, 105.000],
  ["M7", 56.660, 135.000],
  ["M7", 61.660, 15.000],
  ["M7", 61.660, 45.000],
  ["M7", 61.660, 75.000],
  ["M7", 61.660, 105.000],
  ["M7", 61.660, 135.000],
  ["M7", 66.660, 15.000],
  ["M7", 66.660, 45.000],
  ["M7", 66.660, 75.000],
  ["M7", 66.660, 105.000],
  ["M7", 66.660, 135.000],
  ["M7", 71.660, 15.000],
  ["M7", 71.660, 45.000],
  ["M7", 71.660, 75.000],
  ["M7", 71.660, 105.000],
  ["M7", 71.660, 135.000],
  ["M7", 76.660, 15.000],
  ["M7", 76.660, 45.000],
  ["M7", 76.660, 75.000],
  ["M7", 76.660, 105.000],
  ["M7", 76.660, 135.000],
  ["M7", 81.660, 15.000],
  ["M7", 81.660, 45.000],
  ["M7", 81.660, 75.000],
  ["M7", 81.660, 105.000],
  ["M7", 81.660, 135.000],
  ["M7", 86.660, 15.000],
  ["M7", 86.660, 45.000],
  ["M7", 86.660, 75.000],
  ["M7", 86.660, 105.000],
  ["M7", 86.660, 135.000],
  ["M7", 91.660, 15.000],
  ["M7", 91.660, 45.000],
  ["M7", 91.660, 75.000],
  ["M7", 91.660, 105.000],
  ["M7", 91.660, 135.000],
  ["M7", 96.660, 15.000],
  ["M7", 96.660, 45.000],
  ["M7", 96.660, 75.000],
  ["M7", 96.660, 105.000],
  ["M7", 96.660, 135.000],
  ["M7", 101.660, 15.000],
  ["M7", 101.660, 45.000],
  ["M7", 101.660, 75.000],
  ["M7", 101.660, 105.000],
  ["M7", 101.660, 135.000],
  ["M7", 106.660, 15.000],
  ["M7", 106.660, 45.000],
  ["M7", 106.660, 75.000],
  ["M7", 106.660, 105.000],
  ["M7", 106.660, 135.000],
  ["M7", 111.660, 15.000],
  ["M7", 111.660, 45.000],
  ["M7", 111.660, 75.000],
  ["M7", 111.660, 105.000],
  ["M7", 111.660, 135.000],
  ["M7", 116.660, 15.000],
  ["M7", 116.660, 45.000],
  ["M7", 116.660, 75.000],
  ["M7", 116.660, 105.000],
  ["M7", 116.660, 135.000],
  ["M7", 121.660, 15.000],
  ["M7", 121.660, 45.000],
  ["M7", 121.660, 75.000],
  ["M7", 121.660, 105.000],
  ["M7", 121.660, 135.000],
  ["M7", 126.660, 15.000],
  ["M7", 126.660, 45.000],
  ["M7", 126.660, 75.000],
  ["M7", 126.660, 105.000],
  ["M7", 126.660, 135.000],
  ["M7", 131.660, 15.000],
  ["M7", 131.660, 45.000],
  ["M7", 131.660, 75.000],
  ["M7", 131.660, 105.000],
  ["M7", 131.660, 135.000],
  ["M7", 136.660, 15.000],
  ["M7", 136.660, 45.000],
  ["M7", 136.660, 75.000],
  ["M7", 136.660, 105.000],
  ["M7", 136.660, 135.000],
  ["M7", 141.660, 15.000],
  ["M7", 141.660, 45.000],
  ["M7", 141.660, 75.000],
  ["M7", 141.660, 105.000],
  ["M7", 141.660, 135.000],
  ["M7", 146.660, 15.000],
  ["M7", 146.660, 45.000],
  ["M7", 146.660, 75.000],
  ["M7", 146.660, 105.000],
  ["M7", 146.660, 135.000],
  ["M7", 151.660, 15.000],
  ["M7", 151.660, 45.000],
  ["M7", 151.660, 75.000],
  ["M7", 151.660, 105.000],
  ["M7", 151.660, 135.000],
  ["M7", 156.660, 15.000],
  ["M7", 156.660, 45.000],
  ["M7", 156.660, 75.000],
  ["M7", 156.660, 105.000],
  ["M7", 156.660, 135.000],
  ["M7", 161.660, 15.000],
  ["M7", 161.660, 45.000],
  ["M7", 161.660, 75.000],
  ["M7", 161.660, 105.000],
  ["M7", 161.660, 135.000],
  ["M7", 166.660, 15.000],
  ["M7", 166.660, 45.000],
  ["M7", 166.660, 75.000],
  ["M7", 166.660, 105.000],
  ["M7", 166.660, 135.000],
  ["M7", 171.660, 15.000],
  ["M7", 171.660, 45.000],
  ["M7", 171.660, 75.000],
  ["M7", 171.660, 105.000],
  ["M7", 171.660, 135.000],
  ["M7", 176.660, 15.000],
  ["M7", 176.660, 45.000],
  ["M7", 176.660, 75.000],
  ["M7", 176.660, 105.000],
  ["M7", 176.660, 135.000],
  ["M7", 181.660, 15.000],
  ["M7", 181.660, 45.000],
  ["M7", 181.660, 75.000],
  ["M7", 181.660, 105.000],
  ["M7", 181.660, 135.000],
  ["M7", 186.660, 15.000],
  ["M7", 186.660, 45.000],
  ["M7", 186.660, 75.000],
  ["M7", 186.660, 105.000],
  ["M7", 186.660, 135.000],
  ["M7", 191.660, 15.000],
  ["M7", 191.660, 45.000],
  ["M7", 191.660, 75.000],
  ["M7", 191.660, 105.000],
  ["M7", 191.660, 135.000],
  ["M7", 196.660, 15.000],
  ["M7", 196.660, 45.000],
  ["M7", 196.660, 75.000],
  ["M7", 196.660, 105.000],
  ["M7", 196.660, 135.000],
  ["M7", 201.660, 15.000],
  ["M7", 201.660, 45.000],
  ["M7", 201.660, 75.000],
  ["M7", 201.660, 105.000],
  ["M7", 201.660, 135.000],
  ["M7", 206.660, 15.000],
  ["M7", 206.660, 45.000],
  ["M7", 206.660, 75.000],
  ["M7", 206.660, 105.000],
  ["M7", 206.660, 135.000],
  ["M7", 211.660, 15.000],
  ["M7", 211.660, 45.000],
  ["M7", 211.660, 75.000],
  ["M7", 211.660, 105.000],
  ["M7", 211.660, 135.000],
  ["M7", 216.660, 15.000],
  ["M7", 216.660, 45.000],
  ["M7", 216.660, 75.000],
  ["M7", 216.660, 105.000],
  ["M7", 216.660, 135.000],
  ["M7", 221.660, 15.000],
  ["M7", 221.660, 45.000],
  ["M7", 221.660, 75.000],
  ["M7", 221.660, 105.000],
  ["M7", 221.660, 135.000],
  ["M7", 226.660, 15.000],
  ["M7", 226.660, 45.000],
  ["M7", 226.660, 75.000],
  ["M7", 226.660, 105.000],
  ["M7", 226.660, 135.000],
  ["M7", 231.660, 15.000],
  ["M7", 231.660, 45.000],
  ["M7", 231.660, 75.000],
  ["M7", 231.660, 105.000],
  ["M7", 231.660, 135.000],
]
VSS = [
  ["M7", 4.160, 0.000],
  ["M7", 4.160, 30.000],
  ["M7", 4.160, 60.000],
  ["M7", 4.160, 90.000],
  ["M7", 4.160, 120.000],
  ["M7", 4.160, 150.000],
  ["M7", 9.160, 0.000],
  ["M7", 9.160, 30.000],
  ["M7", 9.160, 60.000],
  ["M7", 9.160, 90.000],
  ["M7", 9.160, 120.000],
  ["M7", 9.160, 150.000],
  ["M7", 14.160, 0.000],
  ["M7", 14.160, 30.000],
  ["M7", 14.160, 60.000],
  ["M7", 14.160, 90.000],
  ["M7", 14.160, 120.000],
  ["M7", 14.160, 150.000],
  ["M7", 19.160, 0.000],
  ["M7", 19.160, 30.000],
  ["M7", 19.160, 60.000],
  ["M7", 19.160, 90.000],
  ["M7", 19.160, 120.000],
  ["M7", 19.160, 150.000],
  ["M7", 24.160, 0.000],
  ["M7", 24.160, 30.000],
  ["M7", 24.160, 60.000],
  ["M7", 24.160, 90.000],
  ["M7", 24.160, 120.000],
  ["M7", 24.160, 150.000],
  ["M7", 29.160, 0.000],
  ["M7", 29.160, 30.000],
  ["M7", 29.160, 60.000],
  ["M7", 29.160, 90.000],
  ["M7", 29.160, 120.000],
  ["M7", 29.160, 150.000],
  ["M7", 34.160, 0.000],
  ["M7", 34.160, 30.000],
  ["M7", 34.160, 60.000],
  ["M7", 34.160, 90.000],
  ["M7", 34.160, 120.000],
  ["M7", 34.160, 150.000],
  ["M7", 39.160, 0.000],
  ["M7", 39.160, 30.000],
  ["M7", 39.160, 60.000],
  ["M7", 39.160, 90.000],
  ["M7", 39.160, 120.000],
  ["M7", 39.160, 150.000],
  ["M7", 44.160, 0.000],
  ["M7", 44.160, 30.000],
  ["M7", 44.160, 60.000],
  ["M7", 44.160, 90.000],
  ["M7", 44.160, 120.000],
  ["M7", 44.160, 150.000],
  ["M7", 49.160, 0.000],
  ["M7", 49.160, 30.000],
  ["M7", 49.160, 60.000],
  ["M7", 49.160, 90.000],
  ["M7", 49.160, 120.000],
  ["M7", 49.160, 150.000],
  ["M7", 54.160, 0.000],
  ["M7", 54.160, 30.000],
  ["M7", 54.160, 60.000],
  ["M7", 54.160, 90.000],
  ["M7", 54.160, 120.000],
  ["M7", 54.160, 150.000],
  ["M7", 59.160, 0.000],
  ["M7", 59.160, 30.000],
  ["M7", 59.160, 60.000],
  ["M7", 59.160, 90.000],
  ["M7", 59.160, 120.000],
  ["M7", 59.160, 150.000],
  ["M7", 64.160, 0.000],
  ["M7", 64.160, 30.000],
  ["M7", 64.160, 60.000],
  ["M7", 64.160, 90.000],
  ["M7", 64.160, 120.000],
  ["M7", 64.160, 150.000],
  ["M7", 69.160, 0.000],
  ["M7", 69.160, 30.000],
  ["M7", 69.160, 60.000],
  ["M7", 69.160, 90.000],
  ["M7", 69.160, 120.000],
  ["M7", 69.160, 150.000],
  ["M7", 74.160, 0.000],
  ["M7", 74.160, 30.000],
  ["M7", 74.160, 60.000],
  ["M7", 74.160, 90.000],
  ["M7", 74.160, 120.000],
  ["M7", 74.160, 150.000],
  ["M7", 79.160, 0.000],
  ["M7", 79.160, 30.000],
  ["M7", 79.160, 60.000],
  ["M7", 79.160, 90.000],
  ["M7", 79.160, 120.000],
  ["M7", 79.160, 150.000],
  ["M7", 84.160, 0.000],
  ["M7", 84.160, 30.000],
  ["M7", 84.160, 60.000],
  ["M7", 84.160, 90.000],
  ["M7", 84.160, 120.000],
  ["M7", 84.160, 150.000],
  ["M7", 89.160, 0.000],
  ["M7", 89.160, 30.000],
  ["M7", 89.160, 60.000],
  ["M7", 89.160, 90.000],
  ["M7", 89.160, 120.000],
  ["M7", 89.160, 150.000],
  ["M7", 94.160, 0.000],
  ["M7", 94.160, 30.000],
  ["M7", 94.160, 60.000],
  ["M7", 94.160, 90.000],
  ["M7", 94.160, 120.000],
  ["M7", 94.160, 150.000],
  ["M7", 99.160, 0.000],
  ["M7", 99.160, 30.000],
  ["M7", 99.160, 60.000],
  ["M7", 99.160, 90.000],
  ["M7", 99.160, 120.000],
  ["M7", 99.160, 150.000],
  ["M7", 104.160, 0.000],
  ["M7", 104.160, 30.000],
  ["M7", 104.160, 60.000],
  ["M7", 104.160, 90.000],
  ["M7", 104.160, 120.000],
  ["M7", 104.160, 150.000],
  ["M7", 109.160, 0.000],
  ["M7", 109.160, 30.000],
  ["M7", 109.160, 60.000],
  ["M7", 109.160, 90.000],
  ["M7", 109.160, 120.000],
  ["M7", 109.160, 150.000],
  ["M7", 114.160, 0.000],
  ["M7", 114.160, 30.000],
  ["M7", 114.160, 60.000],
  ["M7", 114.160, 90.000],
  ["M7", 114.160, 120.000],
  ["M7", 114.160, 150.000],
  ["M7", 119.160, 0.000],
  ["M7", 119.160, 30.000],
  ["M7", 119.160, 60.000],
  ["M7", 119.160, 90.000],
  ["M7", 119.160, 120.000],
  ["M7", 119.160, 150.000],
  ["M7", 124.160, 0.000],
  ["M7", 124.160, 30.000],
  ["M7", 124.160, 60.000],
  ["M7", 124.160, 90.000],
  ["M7", 124.160, 120.000],
  ["M7", 124.160, 150.000],
  ["M7", 129.160, 0.000],
  ["M7", 129.160, 30.000],
  ["M7", 129.160, 60.000],
  ["M7", 129.160, 90.000],
  ["M7", 129.160, 120.000],
  ["M7", 129.160, 150.000],
  ["M7", 134.160, 0.000],
  ["M7", 134.160, 30.000],
  ["M7", 134.160, 60.000],
  ["M7", 134.160, 90.000],
  ["M7", 134.160, 120.000],
  ["M7", 134.160, 150.000],
  ["M7", 139.160, 0.000],
  ["M7", 139.160, 30.000],
  ["M7", 139.160, 60.000],
  ["M7", 139.160, 90.000],
  ["M7", 139.160, 120.000],
  ["M7", 139.160, 150.000],
  ["M7", 144.160, 0.000],
  ["M7", 144.160, 30.000],
  ["M7", 144.160, 60.000],
  ["M7", 144.160, 90.000],
  ["M7", 144.160, 120.000],
  ["M7", 144.160, 150.000],
  ["M7", 149.160, 0.000],
  ["M7", 149.160, 30.000],
  ["M7", 149.160, 60.000],
  ["M7", 149.160, 90.000],
  ["M7", 149.160, 120.000],
  ["M7", 149.160, 150.000],
  ["M7", 154.160, 0.000],
  ["M7", 154.160, 30.000],
  ["M7", 154.160, 60.000],
  ["M7", 154.160, 90.000],
  ["M7", 154.160, 120.000],
  ["M7", 154.160, 150.000],
  ["M7", 159.160, 0.000],
  ["M7", 159.160, 30.000],
  ["M7", 159.160, 60.000],
  ["M7", 159.160, 90.000],
  ["M7", 159.160, 120.000],
  ["M7", 159.160, 150.000],
  ["M7", 164.160, 0.000],
  ["M7", 164.160, 30.000],
  ["M7", 164.160, 60.000],
  ["M7", 164.160, 90.000],
  ["M7", 164.160, 120.000],
  ["M7", 164.160, 150.000],
  ["M7", 169.160, 0.000],
  ["M7", 169.160, 30.000],
  ["M7", 169.160, 60.000],
  ["M7", 169.160, 90.000],
  ["M7", 169.160, 120.000],
  ["M7", 169.160, 150.000],
  ["M7", 174.160, 0.000],
  ["M7", 174.160, 30.000],
  ["M7", 174.160, 60.000],
  ["M7", 174.160, 90.000],
  ["M7", 174.160, 120.000],
  ["M7", 174.160, 150.000],
  ["M7", 179.160, 0.000],
  ["M7", 179.160, 30.000],
  ["M7", 179.160, 60.000],
  ["M7", 179.160, 90.000],
  ["M7", 179.160, 120.000],
  ["M7", 179.160, 150.000],
  ["M7", 184.160, 0.000],
  ["M7", 184.160, 30.000],
  ["M7", 184.160, 60.000],
  ["M7", 184.160, 90.000],
  ["M7", 184.160, 120.000],
  ["M7", 184.160, 150.000],
  ["M7", 189.160, 0.000],
  ["M7", 189.160, 30.000],
  ["M7", 189.160, 60.000],
  ["M7", 189.160, 90.000],
  ["M7", 189.160, 120.000],
  ["M7", 189.160, 150.000],
  ["M7", 194.160, 0.000],
  ["M7", 194.160, 30.000],
  ["M7", 194.160, 60.000],
  ["M7", 194.160, 90.000],
  ["M7", 194.160, 120.000],
  ["M7", 194.160, 150.000],
  ["M7", 199.160, 0.000],
  ["M7", 199.160, 30.000],
  ["M7", 199.160, 60.000],
  ["M7", 199.160, 90.000],
  ["M7", 199.160, 120.000],
  ["M7", 199.160, 150.000],
  ["M7", 204.160, 0.000],
  ["M7", 204.160, 30.000],
  ["M7", 204.160, 60.000],
  ["M7", 204.160, 90.000],
  ["M7", 204.160, 120.000],
  ["M7", 204.160, 150.000],
  ["M7", 209.160, 0.000],
  ["M7", 209.160, 30.000],
  ["M7", 209.160, 60.000],
  ["M7", 209.160, 90.000],
  ["M7", 209.160, 120.000],
  ["M7", 209.160, 150.000],
  ["M7", 214.160, 0.000],
  ["M7", 214.160, 30.000],
  ["M7", 214.160, 60.000],
  ["M7", 214.160, 90.000],
  ["M7", 214.160, 120.000],
  ["M7", 214.160, 150.000],
  ["M7", 219.160, 0.000],
  ["M7", 219.160, 30.000],
  ["M7", 219.160, 60.000],
  ["M7", 219.160, 90.000],
  ["M7", 219.160, 120.000],
  ["M7", 219.160, 150.000],
  ["M7", 224.160, 0.000],
  ["M7", 224.160, 30.000],
  ["M7", 224.160, 60.000],
  ["M7", 224.160, 90.000],
  ["M7", 224.160, 120.000],
  ["M7", 224.160, 150.000],
  ["M7", 229.160, 0.000],
  ["M7", 229.160, 30.000],
  ["M7", 229.160, 60.000],
  ["M7", 229.160, 90.000],
  ["M7", 229.160, 120.000],
  ["M7", 229.160, 150.000],
  ["M7", 234.160, 0.000],
  ["M7", 234.160, 30.000],
  ["M7", 234.160, 60.000],
  ["M7", 234.160, 90.000],
  ["M7", 234.160, 120.000],
  ["M7", 234.160, 150.000],
]
