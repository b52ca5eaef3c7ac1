include = ["signoff/npe_tall.limits.toml", "signoff/npe_common.toml"]
design = "build/tall/design.json"

# The slow corner's timing audit of one mode runs on one thread, and took up to 60 minutes
# beside other sign-offs, which is the time-out at a patience of 1.
patience = 3

# Layout and kit
# The derivative is built on the updated kit, so every corner is extracted
# with the late rules (M1 to M4 capacitance +10%).
[vars]
layout = "build/tall/layout"
kit_update = "build/eco/kit"

[files]
synth = "build/tall/synth/npe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Power feed points of the 172.80 x 270.81 um outline, on the M9 straps
# under each bump's pad, as the power grid stage writes them
[power]
sources.VDD = [["M9", 28.160, 17.000], ["M9", 28.160, 19.000], ["M9", 28.160, 21.000], ["M9", 28.160, 23.000], ["M9", 28.160, 25.000], ["M9", 28.160, 27.000], ["M9", 28.160, 29.000], ["M9", 28.160, 31.000], ["M9", 28.160, 33.000], ["M9", 23.160, 17.000], ["M9", 23.160, 19.000], ["M9", 23.160, 21.000], ["M9", 23.160, 23.000], ["M9", 23.160, 25.000], ["M9", 23.160, 27.000], ["M9", 23.160, 29.000], ["M9", 23.160, 31.000], ["M9", 23.160, 33.000], ["M9", 18.160, 17.000], ["M9", 18.160, 19.000], ["M9", 18.160, 21.000], ["M9", 18.160, 23.000], ["M9", 18.160, 25.000], ["M9", 18.160, 27.000], ["M9", 18.160, 29.000], ["M9", 18.160, 31.000], ["M9", 18.160, 33.000], ["M9", 28.160, 67.000], ["M9", 28.160, 69.000], ["M9", 28.160, 71.000], ["M9", 28.160, 73.000], ["M9", 28.160, 75.000], ["M9", 28.160, 77.000], ["M9", 28.160, 79.000], ["M9", 28.160, 81.000], ["M9", 28.160, 83.000], ["M9", 23.160, 67.000], ["M9", 23.160, 69.000], ["M9", 23.160, 71.000], ["M9", 23.160, 73.000], ["M9", 23.160, 75.000], ["M9", 23.160, 77.000], ["M9", 23.160, 79.000], ["M9", 23.160, 81.000], ["M9", 23.160, 83.000], ["M9", 18.160, 67.000], ["M9", 18.160, 69.000], ["M9", 18.160, 71.000], ["M9", 18.160, 73.000], ["M9", 18.160, 75.000], ["M9", 18.160, 77.000], ["M9", 18.160, 79.000], ["M9", 18.160, 81.000], ["M9", 18.160, 83.000], ["M9", 28.160, 117.000], ["M9", 28.160, 119.000], ["M9", 28.160, 121.000], ["M9", 28.160, 123.000], ["M9", 28.160, 125.000], ["M9", 28.160, 127.000], ["M9", 28.160, 129.000], ["M9", 28.160, 131.000], ["M9", 28.160, 133.000], ["M9", 23.160, 117.000], ["M9", 23.160, 119.000], ["M9", 23.160, 121.000], ["M9", 23.160, 123.000], ["M9", 23.160, 125.000], ["M9", 23.160, 127.000], ["M9", 23.160, 129.000], ["M9", 23.160, 131.000], ["M9", 23.160, 133.000], ["M9", 18.160, 117.000], ["M9", 18.160, 119.000], ["M9", 18.160, 121.000], ["M9", 18.160, 123.000], ["M9", 18.160, 125.000], ["M9", 18.160, 127.000], ["M9", 18.160, 129.000], ["M9", 18.160, 131.000], ["M9", 18.160, 133.000], ["M9", 28.160, 167.000], ["M9", 28.160, 169.000], ["M9", 28.160, 171.000], ["M9", 28.160, 173.000], ["M9", 28.160, 175.000], ["M9", 28.160, 177.000], ["M9", 28.160, 179.000], ["M9", 28.160, 181.000], ["M9", 28.160, 183.000], ["M9", 23.160, 167.000], ["M9", 23.160, 169.000], ["M9", 23.160, 171.000], ["M9", 23.160, 173.000], ["M9", 23.160, 175.000], ["M9", 23.160, 177.000], ["M9", 23.160, 179.000], ["M9", 23.160, 181.000], ["M9", 23.160, 183.000], ["M9", 18.160, 167.000], ["M9", 18.160, 169.000], ["M9", 18.160, 171.000], ["M9", 18.160, 173.000], ["M9", 18.160, 175.000], ["M9", 18.160, 177.000], ["M9", 18.160, 179.000], ["M9", 18.160, 181.000], ["M9", 18.160, 183.000], ["M9", 28.160, 217.000], ["M9", 28.160, 219.000], ["M9", 28.160, 221.000], ["M9", 28.160, 223.000], ["M9", 28.160, 225.000], ["M9", 28.160, 227.000], ["M9", 28.160, 229.000], ["M9", 28.160, 231.000], ["M9", 28.160, 233.000], ["M9", 23.160, 217.000], ["M9", 23.160, 219.000], ["M9", 23.160, 221.000], ["M9", 23.160, 223.000], ["M9", 23.160, 225.000], ["M9", 23.160, 227.000], ["M9", 23.160, 229.000], ["M9", 23.160, 231.000], ["M9", 23.160, 233.000], ["M9", 18.160, 217.000], ["M9", 18.160, 219.000], ["M9", 18.160, 221.000], ["M9", 18.160, 223.000], ["M9", 18.160, 225.000], ["M9", 18.160, 227.000], ["M9", 18.160, 229.000], ["M9", 18.160, 231.000], ["M9", 18.160, 233.000], ["M9", 28.160, 267.000], ["M9", 23.160, 267.000], ["M9", 18.160, 267.000], ["M9", 78.160, 17.000], ["M9", 78.160, 19.000], ["M9", 78.160, 21.000], ["M9", 78.160, 23.000], ["M9", 78.160, 25.000], ["M9", 78.160, 27.000], ["M9", 78.160, 29.000], ["M9", 78.160, 31.000], ["M9", 78.160, 33.000], ["M9", 73.160, 17.000], ["M9", 73.160, 19.000], ["M9", 73.160, 21.000], ["M9", 73.160, 23.000], ["M9", 73.160, 25.000], ["M9", 73.160, 27.000], ["M9", 73.160, 29.000], ["M9", 73.160, 31.000], ["M9", 73.160, 33.000], ["M9", 68.160, 17.000], ["M9", 68.160, 19.000], ["M9", 68.160, 21.000], ["M9", 68.160, 23.000], ["M9", 68.160, 25.000], ["M9", 68.160, 27.000], ["M9", 68.160, 29.000], ["M9", 68.160, 31.000], ["M9", 68.160, 33.000], ["M9", 78.160, 67.000], ["M9", 78.160, 69.000], ["M9", 78.160, 71.000], ["M9", 78.160, 73.000], ["M9", 78.160, 75.000], ["M9", 78.160, 77.000], ["M9", 78.160, 79.000], ["M9", 78.160, 81.000], ["M9", 78.160, 83.000], ["M9", 73.160, 67.000], ["M9", 73.160, 69.000], ["M9", 73.160, 71.000], ["M9", 73.160, 73.000], ["M9", 73.160, 75.000], ["M9", 73.160, 77.000], ["M9", 73.160, 79.000], ["M9", 73.160, 81.000], ["M9", 73.160, 83.000], ["M9", 68.160, 67.000], ["M9", 68.160, 69.000], ["M9", 68.160, 71.000], ["M9", 68.160, 73.000], ["M9", 68.160, 75.000], ["M9", 68.160, 77.000], ["M9", 68.160, 79.000], ["M9", 68.160, 81.000], ["M9", 68.160, 83.000], ["M9", 78.160, 117.000], ["M9", 78.160, 119.000], ["M9", 78.160, 121.000], ["M9", 78.160, 123.000], ["M9", 78.160, 125.000], ["M9", 78.160, 127.000], ["M9", 78.160, 129.000], ["M9", 78.160, 131.000], ["M9", 78.160, 133.000], ["M9", 73.160, 117.000], ["M9", 73.160, 119.000], ["M9", 73.160, 121.000], ["M9", 73.160, 123.000], ["M9", 73.160, 125.000], ["M9", 73.160, 127.000], ["M9", 73.160, 129.000], ["M9", 73.160, 131.000], ["M9", 73.160, 133.000], ["M9", 68.160, 117.000], ["M9", 68.160, 119.000], ["M9", 68.160, 121.000], ["M9", 68.160, 123.000], ["M9", 68.160, 125.000], ["M9", 68.160, 127.000], ["M9", 68.160, 129.000], ["M9", 68.160, 131.000], ["M9", 68.160, 133.000], ["M9", 78.160, 167.000], ["M9", 78.160, 169.000], ["M9", 78.160, 171.000], ["M9", 78.160, 173.000], ["M9", 78.160, 175.000], ["M9", 78.160, 177.000], ["M9", 78.160, 179.000], ["M9", 78.160, 181.000], ["M9", 78.160, 183.000], ["M9", 73.160, 167.000], ["M9", 73.160, 169.000], ["M9", 73.160, 171.000], ["M9", 73.160, 173.000], ["M9", 73.160, 175.000], ["M9", 73.160, 177.000], ["M9", 73.160, 179.000], ["M9", 73.160, 181.000], ["M9", 73.160, 183.000], ["M9", 68.160, 167.000], ["M9", 68.160, 169.000], ["M9", 68.160, 171.000], ["M9", 68.160, 173.000], ["M9", 68.160, 175.000], ["M9", 68.160, 177.000], ["M9", 68.160, 179.000], ["M9", 68.160, 181.000], ["M9", 68.160, 183.000], ["M9", 78.160, 217.000], ["M9", 78.160, 219.000], ["M9", 78.160, 221.000], ["M9", 78.160, 223.000], ["M9", 78.160, 225.000], ["M9", 78.160, 227.000], ["M9", 78.160, 229.000], ["M9", 78.160, 231.000], ["M9", 78.160, 233.000], ["M9", 73.160, 217.000], ["M9", 73.160, 219.000], ["M9", 73.160, 221.000], ["M9", 73.160, 223.000], ["M9", 73.160, 225.000], ["M9", 73.160, 227.000], ["M9", 73.160, 229.000], ["M9", 73.160, 231.000], ["M9", 73.160, 233.000], ["M9", 68.160, 217.000], ["M9", 68.160, 219.000], ["M9", 68.160, 221.000], ["M9", 68.160, 223.000], ["M9", 68.160, 225.000], ["M9", 68.160, 227.000], ["M9", 68.160, 229.000], ["M9", 68.160, 231.000], ["M9", 68.160, 233.000], ["M9", 78.160, 267.000], ["M9", 73.160, 267.000], ["M9", 68.160, 267.000], ["M9", 128.160, 17.000], ["M9", 128.160, 19.000], ["M9", 128.160, 21.000], ["M9", 128.160, 23.000], ["M9", 128.160, 25.000], ["M9", 128.160, 27.000], ["M9", 128.160, 29.000], ["M9", 128.160, 31.000], ["M9", 128.160, 33.000], ["M9", 123.160, 17.000], ["M9", 123.160, 19.000], ["M9", 123.160, 21.000], ["M9", 123.160, 23.000], ["M9", 123.160, 25.000], ["M9", 123.160, 27.000], ["M9", 123.160, 29.000], ["M9", 123.160, 31.000], ["M9", 123.160, 33.000], ["M9", 118.160, 17.000], ["M9", 118.160, 19.000], ["M9", 118.160, 21.000], ["M9", 118.160, 23.000], ["M9", 118.160, 25.000], ["M9", 118.160, 27.000], ["M9", 118.160, 29.000], ["M9", 118.160, 31.000], ["M9", 118.160, 33.000], ["M9", 128.160, 67.000], ["M9", 128.160, 69.000], ["M9", 128.160, 71.000], ["M9", 128.160, 73.000], ["M9", 128.160, 75.000], ["M9", 128.160, 77.000], ["M9", 128.160, 79.000], ["M9", 128.160, 81.000], ["M9", 128.160, 83.000], ["M9", 123.160, 67.000], ["M9", 123.160, 69.000], ["M9", 123.160, 71.000], ["M9", 123.160, 73.000], ["M9", 123.160, 75.000], ["M9", 123.160, 77.000], ["M9", 123.160, 79.000], ["M9", 123.160, 81.000], ["M9", 123.160, 83.000], ["M9", 118.160, 67.000], ["M9", 118.160, 69.000], ["M9", 118.160, 71.000], ["M9", 118.160, 73.000], ["M9", 118.160, 75.000], ["M9", 118.160, 77.000], ["M9", 118.160, 79.000], ["M9", 118.160, 81.000], ["M9", 118.160, 83.000], ["M9", 128.160, 117.000], ["M9", 128.160, 119.000], ["M9", 128.160, 121.000], ["M9", 128.160, 123.000], ["M9", 128.160, 125.000], ["M9", 128.160, 127.000], ["M9", 128.160, 129.000], ["M9", 128.160, 131.000], ["M9", 128.160, 133.000], ["M9", 123.160, 117.000], ["M9", 123.160, 119.000], ["M9", 123.160, 121.000], ["M9", 123.160, 123.000], ["M9", 123.160, 125.000], ["M9", 123.160, 127.000], ["M9", 123.160, 129.000], ["M9", 123.160, 131.000], ["M9", 123.160, 133.000], ["M9", 118.160, 117.000], ["M9", 118.160, 119.000], ["M9", 118.160, 121.000], ["M9", 118.160, 123.000], ["M9", 118.160, 125.000], ["M9", 118.160, 127.000], ["M9", 118.160, 129.000], ["M9", 118.160, 131.000], ["M9", 118.160, 133.000], ["M9", 128.160, 167.000], ["M9", 128.160, 169.000], ["M9", 128.160, 171.000], ["M9", 128.160, 173.000], ["M9", 128.160, 175.000], ["M9", 128.160, 177.000], ["M9", 128.160, 179.000], ["M9", 128.160, 181.000], ["M9", 128.160, 183.000], ["M9", 123.160, 167.000], ["M9", 123.160, 169.000], ["M9", 123.160, 171.000], ["M9", 123.160, 173.000], ["M9", 123.160, 175.000], ["M9", 123.160, 177.000], ["M9", 123.160, 179.000], ["M9", 123.160, 181.000], ["M9", 123.160, 183.000], ["M9", 118.160, 167.000], ["M9", 118.160, 169.000], ["M9", 118.160, 171.000], ["M9", 118.160, 173.000], ["M9", 118.160, 175.000], ["M9", 118.160, 177.000], ["M9", 118.160, 179.000], ["M9", 118.160, 181.000], ["M9", 118.160, 183.000], ["M9", 128.160, 217.000], ["M9", 128.160, 219.000], ["M9", 128.160, 221.000], ["M9", 128.160, 223.000], ["M9", 128.160, 225.000], ["M9", 128.160, 227.000], ["M9", 128.160, 229.000], ["M9", 128.160, 231.000], ["M9", 128.160, 233.000], ["M9", 123.160, 217.000], ["M9", 123.160, 219.000], ["M9", 123.160, 221.000], ["M9", 123.160, 223.000], ["M9", 123.160, 225.000], ["M9", 123.160, 227.000], ["M9", 123.160, 229.000], ["M9", 123.160, 231.000], ["M9", 123.160, 233.000], ["M9", 118.160, 217.000], ["M9", 118.160, 219.000], ["M9", 118.160, 221.000], ["M9", 118.160, 223.000], ["M9", 118.160, 225.000], ["M9", 118.160, 227.000], ["M9", 118.160, 229.000], ["M9", 118.160, 231.000], ["M9", 118.160, 233.000], ["M9", 128.160, 267.000], ["M9", 123.160, 267.000], ["M9", 118.160, 267.000], ["M9", 168.160, 17.000], ["M9", 168.160, 19.000], ["M9", 168.160, 21.000], ["M9", 168.160, 23.000], ["M9", 168.160, 25.000], ["M9", 168.160, 27.000], ["M9", 168.160, 29.000], ["M9", 168.160, 31.000], ["M9", 168.160, 33.000], ["M9", 168.160, 67.000], ["M9", 168.160, 69.000], ["M9", 168.160, 71.000], ["M9", 168.160, 73.000], ["M9", 168.160, 75.000], ["M9", 168.160, 77.000], ["M9", 168.160, 79.000], ["M9", 168.160, 81.000], ["M9", 168.160, 83.000], ["M9", 168.160, 117.000], ["M9", 168.160, 119.000], ["M9", 168.160, 121.000], ["M9", 168.160, 123.000], ["M9", 168.160, 125.000], ["M9", 168.160, 127.000], ["M9", 168.160, 129.000], ["M9", 168.160, 131.000], ["M9", 168.160, 133.000], ["M9", 168.160, 167.000], ["M9", 168.160, 169.000], ["M9", 168.160, 171.000], ["M9", 168.160, 173.000], ["M9", 168.160, 175.000], ["M9", 168.160, 177.000], ["M9", 168.160, 179.000], ["M9", 168.160, 181.000], ["M9", 168.160, 183.000], ["M9", 168.160, 217.000], ["M9", 168.160, 219.000], ["M9", 168.160, 221.000], ["M9", 168.160, 223.000], ["M9", 168.160, 225.000], ["M9", 168.160, 227.000], ["M9", 168.160, 229.000], ["M9", 168.160, 231.000], ["M9", 168.160, 233.000], ["M9", 168.160, 267.000]]
sources.VSS = [["M9", 5.660, 4.000], ["M9", 5.660, 6.000], ["M9", 5.660, 8.000], ["M9", 5.660, 42.000], ["M9", 5.660, 44.000], ["M9", 5.660, 46.000], ["M9", 5.660, 48.000], ["M9", 5.660, 50.000], ["M9", 5.660, 52.000], ["M9", 5.660, 54.000], ["M9", 5.660, 56.000], ["M9", 5.660, 58.000], ["M9", 5.660, 92.000], ["M9", 5.660, 94.000], ["M9", 5.660, 96.000], ["M9", 5.660, 98.000], ["M9", 5.660, 100.000], ["M9", 5.660, 102.000], ["M9", 5.660, 104.000], ["M9", 5.660, 106.000], ["M9", 5.660, 108.000], ["M9", 5.660, 142.000], ["M9", 5.660, 144.000], ["M9", 5.660, 146.000], ["M9", 5.660, 148.000], ["M9", 5.660, 150.000], ["M9", 5.660, 152.000], ["M9", 5.660, 154.000], ["M9", 5.660, 156.000], ["M9", 5.660, 158.000], ["M9", 5.660, 192.000], ["M9", 5.660, 194.000], ["M9", 5.660, 196.000], ["M9", 5.660, 198.000], ["M9", 5.660, 200.000], ["M9", 5.660, 202.000], ["M9", 5.660, 204.000], ["M9", 5.660, 206.000], ["M9", 5.660, 208.000], ["M9", 5.660, 242.000], ["M9", 5.660, 244.000], ["M9", 5.660, 246.000], ["M9", 5.660, 248.000], ["M9", 5.660, 250.000], ["M9", 5.660, 252.000], ["M9", 5.660, 254.000], ["M9", 5.660, 256.000], ["M9", 5.660, 258.000], ["M9", 55.660, 4.000], ["M9", 55.660, 6.000], ["M9", 55.660, 8.000], ["M9", 50.660, 4.000], ["M9", 50.660, 6.000], ["M9", 50.660, 8.000], ["M9", 45.660, 4.000], ["M9", 45.660, 6.000], ["M9", 45.660, 8.000], ["M9", 55.660, 42.000], ["M9", 55.660, 44.000], ["M9", 55.660, 46.000], ["M9", 55.660, 48.000], ["M9", 55.660, 50.000], ["M9", 55.660, 52.000], ["M9", 55.660, 54.000], ["M9", 55.660, 56.000], ["M9", 55.660, 58.000], ["M9", 50.660, 42.000], ["M9", 50.660, 44.000], ["M9", 50.660, 46.000], ["M9", 50.660, 48.000], ["M9", 50.660, 50.000], ["M9", 50.660, 52.000], ["M9", 50.660, 54.000], ["M9", 50.660, 56.000], ["M9", 50.660, 58.000], ["M9", 45.660, 42.000], ["M9", 45.660, 44.000], ["M9", 45.660, 46.000], ["M9", 45.660, 48.000], ["M9", 45.660, 50.000], ["M9", 45.660, 52.000], ["M9", 45.660, 54.000], ["M9", 45.660, 56.000], ["M9", 45.660, 58.000], ["M9", 55.660, 92.000], ["M9", 55.660, 94.000], ["M9", 55.660, 96.000], ["M9", 55.660, 98.000], ["M9", 55.660, 100.000], ["M9", 55.660, 102.000], ["M9", 55.660, 104.000], ["M9", 55.660, 106.000], ["M9", 55.660, 108.000], ["M9", 50.660, 92.000], ["M9", 50.660, 94.000], ["M9", 50.660, 96.000], ["M9", 50.660, 98.000], ["M9", 50.660, 100.000], ["M9", 50.660, 102.000], ["M9", 50.660, 104.000], ["M9", 50.660, 106.000], ["M9", 50.660, 108.000], ["M9", 45.660, 92.000], ["M9", 45.660, 94.000], ["M9", 45.660, 96.000], ["M9", 45.660, 98.000], ["M9", 45.660, 100.000], ["M9", 45.660, 102.000], ["M9", 45.660, 104.000], ["M9", 45.660, 106.000], ["M9", 45.660, 108.000], ["M9", 55.660, 142.000], ["M9", 55.660, 144.000], ["M9", 55.660, 146.000], ["M9", 55.660, 148.000], ["M9", 55.660, 150.000], ["M9", 55.660, 152.000], ["M9", 55.660, 154.000], ["M9", 55.660, 156.000], ["M9", 55.660, 158.000], ["M9", 50.660, 142.000], ["M9", 50.660, 144.000], ["M9", 50.660, 146.000], ["M9", 50.660, 148.000], ["M9", 50.660, 150.000], ["M9", 50.660, 152.000], ["M9", 50.660, 154.000], ["M9", 50.660, 156.000], ["M9", 50.660, 158.000], ["M9", 45.660, 142.000], ["M9", 45.660, 144.000], ["M9", 45.660, 146.000], ["M9", 45.660, 148.000], ["M9", 45.660, 150.000], ["M9", 45.660, 152.000], ["M9", 45.660, 154.000], ["M9", 45.660, 156.000], ["M9", 45.660, 158.000], ["M9", 55.660, 192.000], ["M9", 55.660, 194.000], ["M9", 55.660, 196.000], ["M9", 55.660, 198.000], ["M9", 55.660, 200.000], ["M9", 55.660, 202.000], ["M9", 55.660, 204.000], ["M9", 55.660, 206.000], ["M9", 55.660, 208.000], ["M9", 50.660, 192.000], ["M9", 50.660, 194.000], ["M9", 50.660, 196.000], ["M9", 50.660, 198.000], ["M9", 50.660, 200.000], ["M9", 50.660, 202.000], ["M9", 50.660, 204.000], ["M9", 50.660, 206.000], ["M9", 50.660, 208.000], ["M9", 45.660, 192.000], ["M9", 45.660, 194.000], ["M9", 45.660, 196.000], ["M9", 45.660, 198.000], ["M9", 45.660, 200.000], ["M9", 45.660, 202.000], ["M9", 45.660, 204.000], ["M9", 45.660, 206.000], ["M9", 45.660, 208.000], ["M9", 55.660, 242.000], ["M9", 55.660, 244.000], ["M9", 55.660, 246.000], ["M9", 55.660, 248.000], ["M9", 55.660, 250.000], ["M9", 55.660, 252.000], ["M9", 55.660, 254.000], ["M9", 55.660, 256.000], ["M9", 55.660, 258.000], ["M9", 50.660, 242.000], ["M9", 50.660, 244.000], ["M9", 50.660, 246.000], ["M9", 50.660, 248.000], ["M9", 50.660, 250.000], ["M9", 50.660, 252.000], ["M9", 50.660, 254.000], ["M9", 50.660, 256.000], ["M9", 50.660, 258.000], ["M9", 45.660, 242.000], ["M9", 45.660, 244.000], ["M9", 45.660, 246.000], ["M9", 45.660, 248.000], ["M9", 45.660, 250.000], ["M9", 45.660, 252.000], ["M9", 45.660, 254.000], ["M9", 45.660, 256.000], ["M9", 45.660, 258.000], ["M9", 105.660, 4.000], ["M9", 105.660, 6.000], ["M9", 105.660, 8.000], ["M9", 100.660, 4.000], ["M9", 100.660, 6.000], ["M9", 100.660, 8.000], ["M9", 95.660, 4.000], ["M9", 95.660, 6.000], ["M9", 95.660, 8.000], ["M9", 105.660, 42.000], ["M9", 105.660, 44.000], ["M9", 105.660, 46.000], ["M9", 105.660, 48.000], ["M9", 105.660, 50.000], ["M9", 105.660, 52.000], ["M9", 105.660, 54.000], ["M9", 105.660, 56.000], ["M9", 105.660, 58.000], ["M9", 100.660, 42.000], ["M9", 100.660, 44.000], ["M9", 100.660, 46.000], ["M9", 100.660, 48.000], ["M9", 100.660, 50.000], ["M9", 100.660, 52.000], ["M9", 100.660, 54.000], ["M9", 100.660, 56.000], ["M9", 100.660, 58.000], ["M9", 95.660, 42.000], ["M9", 95.660, 44.000], ["M9", 95.660, 46.000], ["M9", 95.660, 48.000], ["M9", 95.660, 50.000], ["M9", 95.660, 52.000], ["M9", 95.660, 54.000], ["M9", 95.660, 56.000], ["M9", 95.660, 58.000], ["M9", 105.660, 92.000], ["M9", 105.660, 94.000], ["M9", 105.660, 96.000], ["M9", 105.660, 98.000], ["M9", 105.660, 100.000], ["M9", 105.660, 102.000], ["M9", 105.660, 104.000], ["M9", 105.660, 106.000], ["M9", 105.660, 108.000], ["M9", 100.660, 92.000], ["M9", 100.660, 94.000], ["M9", 100.660, 96.000], ["M9", 100.660, 98.000], ["M9", 100.660, 100.000], ["M9", 100.660, 102.000], ["M9", 100.660, 104.000], ["M9", 100.660, 106.000], ["M9", 100.660, 108.000], ["M9", 95.660, 92.000], ["M9", 95.660, 94.000], ["M9", 95.660, 96.000], ["M9", 95.660, 98.000], ["M9", 95.660, 100.000], ["M9", 95.660, 102.000], ["M9", 95.660, 104.000], ["M9", 95.660, 106.000], ["M9", 95.660, 108.000], ["M9", 105.660, 142.000], ["M9", 105.660, 144.000], ["M9", 105.660, 146.000], ["M9", 105.660, 148.000], ["M9", 105.660, 150.000], ["M9", 105.660, 152.000], ["M9", 105.660, 154.000], ["M9", 105.660, 156.000], ["M9", 105.660, 158.000], ["M9", 100.660, 142.000], ["M9", 100.660, 144.000], ["M9", 100.660, 146.000], ["M9", 100.660, 148.000], ["M9", 100.660, 150.000], ["M9", 100.660, 152.000], ["M9", 100.660, 154.000], ["M9", 100.660, 156.000], ["M9", 100.660, 158.000], ["M9", 95.660, 142.000], ["M9", 95.660, 144.000], ["M9", 95.660, 146.000], ["M9", 95.660, 148.000], ["M9", 95.660, 150.000], ["M9", 95.660, 152.000], ["M9", 95.660, 154.000], ["M9", 95.660, 156.000], ["M9", 95.660, 158.000], ["M9", 105.660, 192.000], ["M9", 105.660, 194.000], ["M9", 105.660, 196.000], ["M9", 105.660, 198.000], ["M9", 105.660, 200.000], ["M9", 105.660, 202.000], ["M9", 105.660, 204.000], ["M9", 105.660, 206.000], ["M9", 105.660, 208.000], ["M9", 100.660, 192.000], ["M9", 100.660, 194.000], ["M9", 100.660, 196.000], ["M9", 100.660, 198.000], ["M9", 100.660, 200.000], ["M9", 100.660, 202.000], ["M9", 100.660, 204.000], ["M9", 100.660, 206.000], ["M9", 100.660, 208.000], ["M9", 95.660, 192.000], ["M9", 95.660, 194.000], ["M9", 95.660, 196.000], ["M9", 95.660, 198.000], ["M9", 95.660, 200.000], ["M9", 95.660, 202.000], ["M9", 95.660, 204.000], ["M9", 95.660, 206.000], ["M9", 95.660, 208.000], ["M9", 105.660, 242.000], ["M9", 105.660, 244.000], ["M9", 105.660, 246.000], ["M9", 105.660, 248.000], ["M9", 105.660, 250.000], ["M9", 105.660, 252.000], ["M9", 105.660, 254.000], ["M9", 105.660, 256.000], ["M9", 105.660, 258.000], ["M9", 100.660, 242.000], ["M9", 100.660, 244.000], ["M9", 100.660, 246.000], ["M9", 100.660, 248.000], ["M9", 100.660, 250.000], ["M9", 100.660, 252.000], ["M9", 100.660, 254.000], ["M9", 100.660, 256.000], ["M9", 100.660, 258.000], ["M9", 95.660, 242.000], ["M9", 95.660, 244.000], ["M9", 95.660, 246.000], ["M9", 95.660, 248.000], ["M9", 95.660, 250.000], ["M9", 95.660, 252.000], ["M9", 95.660, 254.000], ["M9", 95.660, 256.000], ["M9", 95.660, 258.000], ["M9", 155.660, 4.000], ["M9", 155.660, 6.000], ["M9", 155.660, 8.000], ["M9", 150.660, 4.000], ["M9", 150.660, 6.000], ["M9", 150.660, 8.000], ["M9", 145.660, 4.000], ["M9", 145.660, 6.000], ["M9", 145.660, 8.000], ["M9", 155.660, 42.000], ["M9", 155.660, 44.000], ["M9", 155.660, 46.000], ["M9", 155.660, 48.000], ["M9", 155.660, 50.000], ["M9", 155.660, 52.000], ["M9", 155.660, 54.000], ["M9", 155.660, 56.000], ["M9", 155.660, 58.000], ["M9", 150.660, 42.000], ["M9", 150.660, 44.000], ["M9", 150.660, 46.000], ["M9", 150.660, 48.000], ["M9", 150.660, 50.000], ["M9", 150.660, 52.000], ["M9", 150.660, 54.000], ["M9", 150.660, 56.000], ["M9", 150.660, 58.000], ["M9", 145.660, 42.000], ["M9", 145.660, 44.000], ["M9", 145.660, 46.000], ["M9", 145.660, 48.000], ["M9", 145.660, 50.000], ["M9", 145.660, 52.000], ["M9", 145.660, 54.000], ["M9", 145.660, 56.000], ["M9", 145.660, 58.000], ["M9", 155.660, 92.000], ["M9", 155.660, 94.000], ["M9", 155.660, 96.000], ["M9", 155.660, 98.000], ["M9", 155.660, 100.000], ["M9", 155.660, 102.000], ["M9", 155.660, 104.000], ["M9", 155.660, 106.000], ["M9", 155.660, 108.000], ["M9", 150.660, 92.000], ["M9", 150.660, 94.000], ["M9", 150.660, 96.000], ["M9", 150.660, 98.000], ["M9", 150.660, 100.000], ["M9", 150.660, 102.000], ["M9", 150.660, 104.000], ["M9", 150.660, 106.000], ["M9", 150.660, 108.000], ["M9", 145.660, 92.000], ["M9", 145.660, 94.000], ["M9", 145.660, 96.000], ["M9", 145.660, 98.000], ["M9", 145.660, 100.000], ["M9", 145.660, 102.000], ["M9", 145.660, 104.000], ["M9", 145.660, 106.000], ["M9", 145.660, 108.000], ["M9", 155.660, 142.000], ["M9", 155.660, 144.000], ["M9", 155.660, 146.000], ["M9", 155.660, 148.000], ["M9", 155.660, 150.000], ["M9", 155.660, 152.000], ["M9", 155.660, 154.000], ["M9", 155.660, 156.000], ["M9", 155.660, 158.000], ["M9", 150.660, 142.000], ["M9", 150.660, 144.000], ["M9", 150.660, 146.000], ["M9", 150.660, 148.000], ["M9", 150.660, 150.000], ["M9", 150.660, 152.000], ["M9", 150.660, 154.000], ["M9", 150.660, 156.000], ["M9", 150.660, 158.000], ["M9", 145.660, 142.000], ["M9", 145.660, 144.000], ["M9", 145.660, 146.000], ["M9", 145.660, 148.000], ["M9", 145.660, 150.000], ["M9", 145.660, 152.000], ["M9", 145.660, 154.000], ["M9", 145.660, 156.000], ["M9", 145.660, 158.000], ["M9", 155.660, 192.000], ["M9", 155.660, 194.000], ["M9", 155.660, 196.000], ["M9", 155.660, 198.000], ["M9", 155.660, 200.000], ["M9", 155.660, 202.000], ["M9", 155.660, 204.000], ["M9", 155.660, 206.000], ["M9", 155.660, 208.000], ["M9", 150.660, 192.000], ["M9", 150.660, 194.000], ["M9", 150.660, 196.000], ["M9", 150.660, 198.000], ["M9", 150.660, 200.000], ["M9", 150.660, 202.000], ["M9", 150.660, 204.000], ["M9", 150.660, 206.000], ["M9", 150.660, 208.000], ["M9", 145.660, 192.000], ["M9", 145.660, 194.000], ["M9", 145.660, 196.000], ["M9", 145.660, 198.000], ["M9", 145.660, 200.000], ["M9", 145.660, 202.000], ["M9", 145.660, 204.000], ["M9", 145.660, 206.000], ["M9", 145.660, 208.000], ["M9", 155.660, 242.000], ["M9", 155.660, 244.000], ["M9", 155.660, 246.000], ["M9", 155.660, 248.000], ["M9", 155.660, 250.000], ["M9", 155.660, 252.000], ["M9", 155.660, 254.000], ["M9", 155.660, 256.000], ["M9", 155.660, 258.000], ["M9", 150.660, 242.000], ["M9", 150.660, 244.000], ["M9", 150.660, 246.000], ["M9", 150.660, 248.000], ["M9", 150.660, 250.000], ["M9", 150.660, 252.000], ["M9", 150.660, 254.000], ["M9", 150.660, 256.000], ["M9", 150.660, 258.000], ["M9", 145.660, 242.000], ["M9", 145.660, 244.000], ["M9", 145.660, 246.000], ["M9", 145.660, 248.000], ["M9", 145.660, 250.000], ["M9", 145.660, 252.000], ["M9", 145.660, 254.000], ["M9", 145.660, 256.000], ["M9", 145.660, 258.000]]

[[corner]]
name = "SS"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "TT"
rcx = "$kit_update/rcx_late.rules"

[[corner]]
name = "FF"
rcx = "$kit_update/rcx_late.rules"

# Modes of the 850 MHz block
[[mode]]
name = "func"
sdc = ["constraints/npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_shift.sdc"]

# Hand-off views of the derivative that views/ keeps, held equal to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/tall/npe.lef"
built = "build/views/tall/npe.lef"

[[rebuilt]]
committed = "views/tall/*.lib"
built = "build/views/tall/*.lib"

[[rebuilt]]
committed = "views/tall/*.sdc"
built = "build/views/tall/*.sdc"

[[rebuilt]]
committed = "views/tall/*.csv"
built = "build/views/tall/*.csv"

[[rebuilt]]
committed = "views/tall/*.rst"
built = "build/views/tall/*.rst"
