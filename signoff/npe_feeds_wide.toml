# Power feed points of the 270.81 x 172.80 um outline

[power]
# On the M9 straps under each bump's pad, as the power grid stage writes them
sources.VDD = [["M9", 28.160, 17.000], ["M9", 28.160, 19.000], ["M9", 28.160, 21.000], ["M9", 28.160, 23.000], ["M9", 28.160, 25.000], ["M9", 28.160, 27.000], ["M9", 28.160, 29.000], ["M9", 28.160, 31.000], ["M9", 28.160, 33.000], ["M9", 23.160, 17.000], ["M9", 23.160, 19.000], ["M9", 23.160, 21.000], ["M9", 23.160, 23.000], ["M9", 23.160, 25.000], ["M9", 23.160, 27.000], ["M9", 23.160, 29.000], ["M9", 23.160, 31.000], ["M9", 23.160, 33.000], ["M9", 18.160, 17.000], ["M9", 18.160, 19.000], ["M9", 18.160, 21.000], ["M9", 18.160, 23.000], ["M9", 18.160, 25.000], ["M9", 18.160, 27.000], ["M9", 18.160, 29.000], ["M9", 18.160, 31.000], ["M9", 18.160, 33.000], ["M9", 28.160, 67.000], ["M9", 28.160, 69.000], ["M9", 28.160, 71.000], ["M9", 28.160, 73.000], ["M9", 28.160, 75.000], ["M9", 28.160, 77.000], ["M9", 28.160, 79.000], ["M9", 28.160, 81.000], ["M9", 28.160, 83.000], ["M9", 23.160, 67.000], ["M9", 23.160, 69.000], ["M9", 23.160, 71.000], ["M9", 23.160, 73.000], ["M9", 23.160, 75.000], ["M9", 23.160, 77.000], ["M9", 23.160, 79.000], ["M9", 23.160, 81.000], ["M9", 23.160, 83.000], ["M9", 18.160, 67.000], ["M9", 18.160, 69.000], ["M9", 18.160, 71.000], ["M9", 18.160, 73.000], ["M9", 18.160, 75.000], ["M9", 18.160, 77.000], ["M9", 18.160, 79.000], ["M9", 18.160, 81.000], ["M9", 18.160, 83.000], ["M9", 28.160, 117.000], ["M9", 28.160, 119.000], ["M9", 28.160, 121.000], ["M9", 28.160, 123.000], ["M9", 28.160, 125.000], ["M9", 28.160, 127.000], ["M9", 28.160, 129.000], ["M9", 28.160, 131.000], ["M9", 28.160, 133.000], ["M9", 23.160, 117.000], ["M9", 23.160, 119.000], ["M9", 23.160, 121.000], ["M9", 23.160, 123.000], ["M9", 23.160, 125.000], ["M9", 23.160, 127.000], ["M9", 23.160, 129.000], ["M9", 23.160, 131.000], ["M9", 23.160, 133.000], ["M9", 18.160, 117.000], ["M9", 18.160, 119.000], ["M9", 18.160, 121.000], ["M9", 18.160, 123.000], ["M9", 18.160, 125.000], ["M9", 18.160, 127.000], ["M9", 18.160, 129.000], ["M9", 18.160, 131.000], ["M9", 18.160, 133.000], ["M9", 28.160, 167.000], ["M9", 28.160, 169.000], ["M9", 23.160, 167.000], ["M9", 23.160, 169.000], ["M9", 18.160, 167.000], ["M9", 18.160, 169.000], ["M9", 78.160, 17.000], ["M9", 78.160, 19.000], ["M9", 78.160, 21.000], ["M9", 78.160, 23.000], ["M9", 78.160, 25.000], ["M9", 78.160, 27.000], ["M9", 78.160, 29.000], ["M9", 78.160, 31.000], ["M9", 78.160, 33.000], ["M9", 73.160, 17.000], ["M9", 73.160, 19.000], ["M9", 73.160, 21.000], ["M9", 73.160, 23.000], ["M9", 73.160, 25.000], ["M9", 73.160, 27.000], ["M9", 73.160, 29.000], ["M9", 73.160, 31.000], ["M9", 73.160, 33.000], ["M9", 68.160, 17.000], ["M9", 68.160, 19.000], ["M9", 68.160, 21.000], ["M9", 68.160, 23.000], ["M9", 68.160, 25.000], ["M9", 68.160, 27.000], ["M9", 68.160, 29.000], ["M9", 68.160, 31.000], ["M9", 68.160, 33.000], ["M9", 78.160, 67.000], ["M9", 78.160, 69.000], ["M9", 78.160, 71.000], ["M9", 78.160, 73.000], ["M9", 78.160, 75.000], ["M9", 78.160, 77.000], ["M9", 78.160, 79.000], ["M9", 78.160, 81.000], ["M9", 78.160, 83.000], ["M9", 73.160, 67.000], ["M9", 73.160, 69.000], ["M9", 73.160, 71.000], ["M9", 73.160, 73.000], ["M9", 73.160, 75.000], ["M9", 73.160, 77.000], ["M9", 73.160, 79.000], ["M9", 73.160, 81.000], ["M9", 73.160, 83.000], ["M9", 68.160, 67.000], ["M9", 68.160, 69.000], ["M9", 68.160, 71.000], ["M9", 68.160, 73.000], ["M9", 68.160, 75.000], ["M9", 68.160, 77.000], ["M9", 68.160, 79.000], ["M9", 68.160, 81.000], ["M9", 68.160, 83.000], ["M9", 78.160, 117.000], ["M9", 78.160, 119.000], ["M9", 78.160, 121.000], ["M9", 78.160, 123.000], ["M9", 78.160, 125.000], ["M9", 78.160, 127.000], ["M9", 78.160, 129.000], ["M9", 78.160, 131.000], ["M9", 78.160, 133.000], ["M9", 73.160, 117.000], ["M9", 73.160, 119.000], ["M9", 73.160, 121.000], ["M9", 73.160, 123.000], ["M9", 73.160, 125.000], ["M9", 73.160, 127.000], ["M9", 73.160, 129.000], ["M9", 73.160, 131.000], ["M9", 73.160, 133.000], ["M9", 68.160, 117.000], ["M9", 68.160, 119.000], ["M9", 68.160, 121.000], ["M9", 68.160, 123.000], ["M9", 68.160, 125.000], ["M9", 68.160, 127.000], ["M9", 68.160, 129.000], ["M9", 68.160, 131.000], ["M9", 68.160, 133.000], ["M9", 78.160, 167.000], ["M9", 78.160, 169.000], ["M9", 73.160, 167.000], ["M9", 73.160, 169.000], ["M9", 68.160, 167.000], ["M9", 68.160, 169.000], ["M9", 128.160, 17.000], ["M9", 128.160, 19.000], ["M9", 128.160, 21.000], ["M9", 128.160, 23.000], ["M9", 128.160, 25.000], ["M9", 128.160, 27.000], ["M9", 128.160, 29.000], ["M9", 128.160, 31.000], ["M9", 128.160, 33.000], ["M9", 123.160, 17.000], ["M9", 123.160, 19.000], ["M9", 123.160, 21.000], ["M9", 123.160, 23.000], ["M9", 123.160, 25.000], ["M9", 123.160, 27.000], ["M9", 123.160, 29.000], ["M9", 123.160, 31.000], ["M9", 123.160, 33.000], ["M9", 118.160, 17.000], ["M9", 118.160, 19.000], ["M9", 118.160, 21.000], ["M9", 118.160, 23.000], ["M9", 118.160, 25.000], ["M9", 118.160, 27.000], ["M9", 118.160, 29.000], ["M9", 118.160, 31.000], ["M9", 118.160, 33.000], ["M9", 128.160, 67.000], ["M9", 128.160, 69.000], ["M9", 128.160, 71.000], ["M9", 128.160, 73.000], ["M9", 128.160, 75.000], ["M9", 128.160, 77.000], ["M9", 128.160, 79.000], ["M9", 128.160, 81.000], ["M9", 128.160, 83.000], ["M9", 123.160, 67.000], ["M9", 123.160, 69.000], ["M9", 123.160, 71.000], ["M9", 123.160, 73.000], ["M9", 123.160, 75.000], ["M9", 123.160, 77.000], ["M9", 123.160, 79.000], ["M9", 123.160, 81.000], ["M9", 123.160, 83.000], ["M9", 118.160, 67.000], ["M9", 118.160, 69.000], ["M9", 118.160, 71.000], ["M9", 118.160, 73.000], ["M9", 118.160, 75.000], ["M9", 118.160, 77.000], ["M9", 118.160, 79.000], ["M9", 118.160, 81.000], ["M9", 118.160, 83.000], ["M9", 128.160, 117.000], ["M9", 128.160, 119.000], ["M9", 128.160, 121.000], ["M9", 128.160, 123.000], ["M9", 128.160, 125.000], ["M9", 128.160, 127.000], ["M9", 128.160, 129.000], ["M9", 128.160, 131.000], ["M9", 128.160, 133.000], ["M9", 123.160, 117.000], ["M9", 123.160, 119.000], ["M9", 123.160, 121.000], ["M9", 123.160, 123.000], ["M9", 123.160, 125.000], ["M9", 123.160, 127.000], ["M9", 123.160, 129.000], ["M9", 123.160, 131.000], ["M9", 123.160, 133.000], ["M9", 118.160, 117.000], ["M9", 118.160, 119.000], ["M9", 118.160, 121.000], ["M9", 118.160, 123.000], ["M9", 118.160, 125.000], ["M9", 118.160, 127.000], ["M9", 118.160, 129.000], ["M9", 118.160, 131.000], ["M9", 118.160, 133.000], ["M9", 128.160, 167.000], ["M9", 128.160, 169.000], ["M9", 123.160, 167.000], ["M9", 123.160, 169.000], ["M9", 118.160, 167.000], ["M9", 118.160, 169.000], ["M9", 178.160, 17.000], ["M9", 178.160, 19.000], ["M9", 178.160, 21.000], ["M9", 178.160, 23.000], ["M9", 178.160, 25.000], ["M9", 178.160, 27.000], ["M9", 178.160, 29.000], ["M9", 178.160, 31.000], ["M9", 178.160, 33.000], ["M9", 173.160, 17.000], ["M9", 173.160, 19.000], ["M9", 173.160, 21.000], ["M9", 173.160, 23.000], ["M9", 173.160, 25.000], ["M9", 173.160, 27.000], ["M9", 173.160, 29.000], ["M9", 173.160, 31.000], ["M9", 173.160, 33.000], ["M9", 168.160, 17.000], ["M9", 168.160, 19.000], ["M9", 168.160, 21.000], ["M9", 168.160, 23.000], ["M9", 168.160, 25.000], ["M9", 168.160, 27.000], ["M9", 168.160, 29.000], ["M9", 168.160, 31.000], ["M9", 168.160, 33.000], ["M9", 178.160, 67.000], ["M9", 178.160, 69.000], ["M9", 178.160, 71.000], ["M9", 178.160, 73.000], ["M9", 178.160, 75.000], ["M9", 178.160, 77.000], ["M9", 178.160, 79.000], ["M9", 178.160, 81.000], ["M9", 178.160, 83.000], ["M9", 173.160, 67.000], ["M9", 173.160, 69.000], ["M9", 173.160, 71.000], ["M9", 173.160, 73.000], ["M9", 173.160, 75.000], ["M9", 173.160, 77.000], ["M9", 173.160, 79.000], ["M9", 173.160, 81.000], ["M9", 173.160, 83.000], ["M9", 168.160, 67.000], ["M9", 168.160, 69.000], ["M9", 168.160, 71.000], ["M9", 168.160, 73.000], ["M9", 168.160, 75.000], ["M9", 168.160, 77.000], ["M9", 168.160, 79.000], ["M9", 168.160, 81.000], ["M9", 168.160, 83.000], ["M9", 178.160, 117.000], ["M9", 178.160, 119.000], ["M9", 178.160, 121.000], ["M9", 178.160, 123.000], ["M9", 178.160, 125.000], ["M9", 178.160, 127.000], ["M9", 178.160, 129.000], ["M9", 178.160, 131.000], ["M9", 178.160, 133.000], ["M9", 173.160, 117.000], ["M9", 173.160, 119.000], ["M9", 173.160, 121.000], ["M9", 173.160, 123.000], ["M9", 173.160, 125.000], ["M9", 173.160, 127.000], ["M9", 173.160, 129.000], ["M9", 173.160, 131.000], ["M9", 173.160, 133.000], ["M9", 168.160, 117.000], ["M9", 168.160, 119.000], ["M9", 168.160, 121.000], ["M9", 168.160, 123.000], ["M9", 168.160, 125.000], ["M9", 168.160, 127.000], ["M9", 168.160, 129.000], ["M9", 168.160, 131.000], ["M9", 168.160, 133.000], ["M9", 178.160, 167.000], ["M9", 178.160, 169.000], ["M9", 173.160, 167.000], ["M9", 173.160, 169.000], ["M9", 168.160, 167.000], ["M9", 168.160, 169.000], ["M9", 228.160, 17.000], ["M9", 228.160, 19.000], ["M9", 228.160, 21.000], ["M9", 228.160, 23.000], ["M9", 228.160, 25.000], ["M9", 228.160, 27.000], ["M9", 228.160, 29.000], ["M9", 228.160, 31.000], ["M9", 228.160, 33.000], ["M9", 223.160, 17.000], ["M9", 223.160, 19.000], ["M9", 223.160, 21.000], ["M9", 223.160, 23.000], ["M9", 223.160, 25.000], ["M9", 223.160, 27.000], ["M9", 223.160, 29.000], ["M9", 223.160, 31.000], ["M9", 223.160, 33.000], ["M9", 218.160, 17.000], ["M9", 218.160, 19.000], ["M9", 218.160, 21.000], ["M9", 218.160, 23.000], ["M9", 218.160, 25.000], ["M9", 218.160, 27.000], ["M9", 218.160, 29.000], ["M9", 218.160, 31.000], ["M9", 218.160, 33.000], ["M9", 228.160, 67.000], ["M9", 228.160, 69.000], ["M9", 228.160, 71.000], ["M9", 228.160, 73.000], ["M9", 228.160, 75.000], ["M9", 228.160, 77.000], ["M9", 228.160, 79.000], ["M9", 228.160, 81.000], ["M9", 228.160, 83.000], ["M9", 223.160, 67.000], ["M9", 223.160, 69.000], ["M9", 223.160, 71.000], ["M9", 223.160, 73.000], ["M9", 223.160, 75.000], ["M9", 223.160, 77.000], ["M9", 223.160, 79.000], ["M9", 223.160, 81.000], ["M9", 223.160, 83.000], ["M9", 218.160, 67.000], ["M9", 218.160, 69.000], ["M9", 218.160, 71.000], ["M9", 218.160, 73.000], ["M9", 218.160, 75.000], ["M9", 218.160, 77.000], ["M9", 218.160, 79.000], ["M9", 218.160, 81.000], ["M9", 218.160, 83.000], ["M9", 228.160, 117.000], ["M9", 228.160, 119.000], ["M9", 228.160, 121.000], ["M9", 228.160, 123.000], ["M9", 228.160, 125.000], ["M9", 228.160, 127.000], ["M9", 228.160, 129.000], ["M9", 228.160, 131.000], ["M9", 228.160, 133.000], ["M9", 223.160, 117.000], ["M9", 223.160, 119.000], ["M9", 223.160, 121.000], ["M9", 223.160, 123.000], ["M9", 223.160, 125.000], ["M9", 223.160, 127.000], ["M9", 223.160, 129.000], ["M9", 223.160, 131.000], ["M9", 223.160, 133.000], ["M9", 218.160, 117.000], ["M9", 218.160, 119.000], ["M9", 218.160, 121.000], ["M9", 218.160, 123.000], ["M9", 218.160, 125.000], ["M9", 218.160, 127.000], ["M9", 218.160, 129.000], ["M9", 218.160, 131.000], ["M9", 218.160, 133.000], ["M9", 228.160, 167.000], ["M9", 228.160, 169.000], ["M9", 223.160, 167.000], ["M9", 223.160, 169.000], ["M9", 218.160, 167.000], ["M9", 218.160, 169.000], ["M9", 268.160, 17.000], ["M9", 268.160, 19.000], ["M9", 268.160, 21.000], ["M9", 268.160, 23.000], ["M9", 268.160, 25.000], ["M9", 268.160, 27.000], ["M9", 268.160, 29.000], ["M9", 268.160, 31.000], ["M9", 268.160, 33.000], ["M9", 268.160, 67.000], ["M9", 268.160, 69.000], ["M9", 268.160, 71.000], ["M9", 268.160, 73.000], ["M9", 268.160, 75.000], ["M9", 268.160, 77.000], ["M9", 268.160, 79.000], ["M9", 268.160, 81.000], ["M9", 268.160, 83.000], ["M9", 268.160, 117.000], ["M9", 268.160, 119.000], ["M9", 268.160, 121.000], ["M9", 268.160, 123.000], ["M9", 268.160, 125.000], ["M9", 268.160, 127.000], ["M9", 268.160, 129.000], ["M9", 268.160, 131.000], ["M9", 268.160, 133.000], ["M9", 268.160, 167.000], ["M9", 268.160, 169.000]]
sources.VSS = [["M9", 5.660, 4.000], ["M9", 5.660, 6.000], ["M9", 5.660, 8.000], ["M9", 5.660, 42.000], ["M9", 5.660, 44.000], ["M9", 5.660, 46.000], ["M9", 5.660, 48.000], ["M9", 5.660, 50.000], ["M9", 5.660, 52.000], ["M9", 5.660, 54.000], ["M9", 5.660, 56.000], ["M9", 5.660, 58.000], ["M9", 5.660, 92.000], ["M9", 5.660, 94.000], ["M9", 5.660, 96.000], ["M9", 5.660, 98.000], ["M9", 5.660, 100.000], ["M9", 5.660, 102.000], ["M9", 5.660, 104.000], ["M9", 5.660, 106.000], ["M9", 5.660, 108.000], ["M9", 5.660, 142.000], ["M9", 5.660, 144.000], ["M9", 5.660, 146.000], ["M9", 5.660, 148.000], ["M9", 5.660, 150.000], ["M9", 5.660, 152.000], ["M9", 5.660, 154.000], ["M9", 5.660, 156.000], ["M9", 5.660, 158.000], ["M9", 55.660, 4.000], ["M9", 55.660, 6.000], ["M9", 55.660, 8.000], ["M9", 50.660, 4.000], ["M9", 50.660, 6.000], ["M9", 50.660, 8.000], ["M9", 45.660, 4.000], ["M9", 45.660, 6.000], ["M9", 45.660, 8.000], ["M9", 55.660, 42.000], ["M9", 55.660, 44.000], ["M9", 55.660, 46.000], ["M9", 55.660, 48.000], ["M9", 55.660, 50.000], ["M9", 55.660, 52.000], ["M9", 55.660, 54.000], ["M9", 55.660, 56.000], ["M9", 55.660, 58.000], ["M9", 50.660, 42.000], ["M9", 50.660, 44.000], ["M9", 50.660, 46.000], ["M9", 50.660, 48.000], ["M9", 50.660, 50.000], ["M9", 50.660, 52.000], ["M9", 50.660, 54.000], ["M9", 50.660, 56.000], ["M9", 50.660, 58.000], ["M9", 45.660, 42.000], ["M9", 45.660, 44.000], ["M9", 45.660, 46.000], ["M9", 45.660, 48.000], ["M9", 45.660, 50.000], ["M9", 45.660, 52.000], ["M9", 45.660, 54.000], ["M9", 45.660, 56.000], ["M9", 45.660, 58.000], ["M9", 55.660, 92.000], ["M9", 55.660, 94.000], ["M9", 55.660, 96.000], ["M9", 55.660, 98.000], ["M9", 55.660, 100.000], ["M9", 55.660, 102.000], ["M9", 55.660, 104.000], ["M9", 55.660, 106.000], ["M9", 55.660, 108.000], ["M9", 50.660, 92.000], ["M9", 50.660, 94.000], ["M9", 50.660, 96.000], ["M9", 50.660, 98.000], ["M9", 50.660, 100.000], ["M9", 50.660, 102.000], ["M9", 50.660, 104.000], ["M9", 50.660, 106.000], ["M9", 50.660, 108.000], ["M9", 45.660, 92.000], ["M9", 45.660, 94.000], ["M9", 45.660, 96.000], ["M9", 45.660, 98.000], ["M9", 45.660, 100.000], ["M9", 45.660, 102.000], ["M9", 45.660, 104.000], ["M9", 45.660, 106.000], ["M9", 45.660, 108.000], ["M9", 55.660, 142.000], ["M9", 55.660, 144.000], ["M9", 55.660, 146.000], ["M9", 55.660, 148.000], ["M9", 55.660, 150.000], ["M9", 55.660, 152.000], ["M9", 55.660, 154.000], ["M9", 55.660, 156.000], ["M9", 55.660, 158.000], ["M9", 50.660, 142.000], ["M9", 50.660, 144.000], ["M9", 50.660, 146.000], ["M9", 50.660, 148.000], ["M9", 50.660, 150.000], ["M9", 50.660, 152.000], ["M9", 50.660, 154.000], ["M9", 50.660, 156.000], ["M9", 50.660, 158.000], ["M9", 45.660, 142.000], ["M9", 45.660, 144.000], ["M9", 45.660, 146.000], ["M9", 45.660, 148.000], ["M9", 45.660, 150.000], ["M9", 45.660, 152.000], ["M9", 45.660, 154.000], ["M9", 45.660, 156.000], ["M9", 45.660, 158.000], ["M9", 105.660, 4.000], ["M9", 105.660, 6.000], ["M9", 105.660, 8.000], ["M9", 100.660, 4.000], ["M9", 100.660, 6.000], ["M9", 100.660, 8.000], ["M9", 95.660, 4.000], ["M9", 95.660, 6.000], ["M9", 95.660, 8.000], ["M9", 105.660, 42.000], ["M9", 105.660, 44.000], ["M9", 105.660, 46.000], ["M9", 105.660, 48.000], ["M9", 105.660, 50.000], ["M9", 105.660, 52.000], ["M9", 105.660, 54.000], ["M9", 105.660, 56.000], ["M9", 105.660, 58.000], ["M9", 100.660, 42.000], ["M9", 100.660, 44.000], ["M9", 100.660, 46.000], ["M9", 100.660, 48.000], ["M9", 100.660, 50.000], ["M9", 100.660, 52.000], ["M9", 100.660, 54.000], ["M9", 100.660, 56.000], ["M9", 100.660, 58.000], ["M9", 95.660, 42.000], ["M9", 95.660, 44.000], ["M9", 95.660, 46.000], ["M9", 95.660, 48.000], ["M9", 95.660, 50.000], ["M9", 95.660, 52.000], ["M9", 95.660, 54.000], ["M9", 95.660, 56.000], ["M9", 95.660, 58.000], ["M9", 105.660, 92.000], ["M9", 105.660, 94.000], ["M9", 105.660, 96.000], ["M9", 105.660, 98.000], ["M9", 105.660, 100.000], ["M9", 105.660, 102.000], ["M9", 105.660, 104.000], ["M9", 105.660, 106.000], ["M9", 105.660, 108.000], ["M9", 100.660, 92.000], ["M9", 100.660, 94.000], ["M9", 100.660, 96.000], ["M9", 100.660, 98.000], ["M9", 100.660, 100.000], ["M9", 100.660, 102.000], ["M9", 100.660, 104.000], ["M9", 100.660, 106.000], ["M9", 100.660, 108.000], ["M9", 95.660, 92.000], ["M9", 95.660, 94.000], ["M9", 95.660, 96.000], ["M9", 95.660, 98.000], ["M9", 95.660, 100.000], ["M9", 95.660, 102.000], ["M9", 95.660, 104.000], ["M9", 95.660, 106.000], ["M9", 95.660, 108.000], ["M9", 105.660, 142.000], ["M9", 105.660, 144.000], ["M9", 105.660, 146.000], ["M9", 105.660, 148.000], ["M9", 105.660, 150.000], ["M9", 105.660, 152.000], ["M9", 105.660, 154.000], ["M9", 105.660, 156.000], ["M9", 105.660, 158.000], ["M9", 100.660, 142.000], ["M9", 100.660, 144.000], ["M9", 100.660, 146.000], ["M9", 100.660, 148.000], ["M9", 100.660, 150.000], ["M9", 100.660, 152.000], ["M9", 100.660, 154.000], ["M9", 100.660, 156.000], ["M9", 100.660, 158.000], ["M9", 95.660, 142.000], ["M9", 95.660, 144.000], ["M9", 95.660, 146.000], ["M9", 95.660, 148.000], ["M9", 95.660, 150.000], ["M9", 95.660, 152.000], ["M9", 95.660, 154.000], ["M9", 95.660, 156.000], ["M9", 95.660, 158.000], ["M9", 155.660, 4.000], ["M9", 155.660, 6.000], ["M9", 155.660, 8.000], ["M9", 150.660, 4.000], ["M9", 150.660, 6.000], ["M9", 150.660, 8.000], ["M9", 145.660, 4.000], ["M9", 145.660, 6.000], ["M9", 145.660, 8.000], ["M9", 155.660, 42.000], ["M9", 155.660, 44.000], ["M9", 155.660, 46.000], ["M9", 155.660, 48.000], ["M9", 155.660, 50.000], ["M9", 155.660, 52.000], ["M9", 155.660, 54.000], ["M9", 155.660, 56.000], ["M9", 155.660, 58.000], ["M9", 150.660, 42.000], ["M9", 150.660, 44.000], ["M9", 150.660, 46.000], ["M9", 150.660, 48.000], ["M9", 150.660, 50.000], ["M9", 150.660, 52.000], ["M9", 150.660, 54.000], ["M9", 150.660, 56.000], ["M9", 150.660, 58.000], ["M9", 145.660, 42.000], ["M9", 145.660, 44.000], ["M9", 145.660, 46.000], ["M9", 145.660, 48.000], ["M9", 145.660, 50.000], ["M9", 145.660, 52.000], ["M9", 145.660, 54.000], ["M9", 145.660, 56.000], ["M9", 145.660, 58.000], ["M9", 155.660, 92.000], ["M9", 155.660, 94.000], ["M9", 155.660, 96.000], ["M9", 155.660, 98.000], ["M9", 155.660, 100.000], ["M9", 155.660, 102.000], ["M9", 155.660, 104.000], ["M9", 155.660, 106.000], ["M9", 155.660, 108.000], ["M9", 150.660, 92.000], ["M9", 150.660, 94.000], ["M9", 150.660, 96.000], ["M9", 150.660, 98.000], ["M9", 150.660, 100.000], ["M9", 150.660, 102.000], ["M9", 150.660, 104.000], ["M9", 150.660, 106.000], ["M9", 150.660, 108.000], ["M9", 145.660, 92.000], ["M9", 145.660, 94.000], ["M9", 145.660, 96.000], ["M9", 145.660, 98.000], ["M9", 145.660, 100.000], ["M9", 145.660, 102.000], ["M9", 145.660, 104.000], ["M9", 145.660, 106.000], ["M9", 145.660, 108.000], ["M9", 155.660, 142.000], ["M9", 155.660, 144.000], ["M9", 155.660, 146.000], ["M9", 155.660, 148.000], ["M9", 155.660, 150.000], ["M9", 155.660, 152.000], ["M9", 155.660, 154.000], ["M9", 155.660, 156.000], ["M9", 155.660, 158.000], ["M9", 150.660, 142.000], ["M9", 150.660, 144.000], ["M9", 150.660, 146.000], ["M9", 150.660, 148.000], ["M9", 150.660, 150.000], ["M9", 150.660, 152.000], ["M9", 150.660, 154.000], ["M9", 150.660, 156.000], ["M9", 150.660, 158.000], ["M9", 145.660, 142.000], ["M9", 145.660, 144.000], ["M9", 145.660, 146.000], ["M9", 145.660, 148.000], ["M9", 145.660, 150.000], ["M9", 145.660, 152.000], ["M9", 145.660, 154.000], ["M9", 145.660, 156.000], ["M9", 145.660, 158.000], ["M9", 205.660, 4.000], ["M9", 205.660, 6.000], ["M9", 205.660, 8.000], ["M9", 200.660, 4.000], ["M9", 200.660, 6.000], ["M9", 200.660, 8.000], ["M9", 195.660, 4.000], ["M9", 195.660, 6.000], ["M9", 195.660, 8.000], ["M9", 205.660, 42.000], ["M9", 205.660, 44.000], ["M9", 205.660, 46.000], ["M9", 205.660, 48.000], ["M9", 205.660, 50.000], ["M9", 205.660, 52.000], ["M9", 205.660, 54.000], ["M9", 205.660, 56.000], ["M9", 205.660, 58.000], ["M9", 200.660, 42.000], ["M9", 200.660, 44.000], ["M9", 200.660, 46.000], ["M9", 200.660, 48.000], ["M9", 200.660, 50.000], ["M9", 200.660, 52.000], ["M9", 200.660, 54.000], ["M9", 200.660, 56.000], ["M9", 200.660, 58.000], ["M9", 195.660, 42.000], ["M9", 195.660, 44.000], ["M9", 195.660, 46.000], ["M9", 195.660, 48.000], ["M9", 195.660, 50.000], ["M9", 195.660, 52.000], ["M9", 195.660, 54.000], ["M9", 195.660, 56.000], ["M9", 195.660, 58.000], ["M9", 205.660, 92.000], ["M9", 205.660, 94.000], ["M9", 205.660, 96.000], ["M9", 205.660, 98.000], ["M9", 205.660, 100.000], ["M9", 205.660, 102.000], ["M9", 205.660, 104.000], ["M9", 205.660, 106.000], ["M9", 205.660, 108.000], ["M9", 200.660, 92.000], ["M9", 200.660, 94.000], ["M9", 200.660, 96.000], ["M9", 200.660, 98.000], ["M9", 200.660, 100.000], ["M9", 200.660, 102.000], ["M9", 200.660, 104.000], ["M9", 200.660, 106.000], ["M9", 200.660, 108.000], ["M9", 195.660, 92.000], ["M9", 195.660, 94.000], ["M9", 195.660, 96.000], ["M9", 195.660, 98.000], ["M9", 195.660, 100.000], ["M9", 195.660, 102.000], ["M9", 195.660, 104.000], ["M9", 195.660, 106.000], ["M9", 195.660, 108.000], ["M9", 205.660, 142.000], ["M9", 205.660, 144.000], ["M9", 205.660, 146.000], ["M9", 205.660, 148.000], ["M9", 205.660, 150.000], ["M9", 205.660, 152.000], ["M9", 205.660, 154.000], ["M9", 205.660, 156.000], ["M9", 205.660, 158.000], ["M9", 200.660, 142.000], ["M9", 200.660, 144.000], ["M9", 200.660, 146.000], ["M9", 200.660, 148.000], ["M9", 200.660, 150.000], ["M9", 200.660, 152.000], ["M9", 200.660, 154.000], ["M9", 200.660, 156.000], ["M9", 200.660, 158.000], ["M9", 195.660, 142.000], ["M9", 195.660, 144.000], ["M9", 195.660, 146.000], ["M9", 195.660, 148.000], ["M9", 195.660, 150.000], ["M9", 195.660, 152.000], ["M9", 195.660, 154.000], ["M9", 195.660, 156.000], ["M9", 195.660, 158.000], ["M9", 255.660, 4.000], ["M9", 255.660, 6.000], ["M9", 255.660, 8.000], ["M9", 250.660, 4.000], ["M9", 250.660, 6.000], ["M9", 250.660, 8.000], ["M9", 245.660, 4.000], ["M9", 245.660, 6.000], ["M9", 245.660, 8.000], ["M9", 255.660, 42.000], ["M9", 255.660, 44.000], ["M9", 255.660, 46.000], ["M9", 255.660, 48.000], ["M9", 255.660, 50.000], ["M9", 255.660, 52.000], ["M9", 255.660, 54.000], ["M9", 255.660, 56.000], ["M9", 255.660, 58.000], ["M9", 250.660, 42.000], ["M9", 250.660, 44.000], ["M9", 250.660, 46.000], ["M9", 250.660, 48.000], ["M9", 250.660, 50.000], ["M9", 250.660, 52.000], ["M9", 250.660, 54.000], ["M9", 250.660, 56.000], ["M9", 250.660, 58.000], ["M9", 245.660, 42.000], ["M9", 245.660, 44.000], ["M9", 245.660, 46.000], ["M9", 245.660, 48.000], ["M9", 245.660, 50.000], ["M9", 245.660, 52.000], ["M9", 245.660, 54.000], ["M9", 245.660, 56.000], ["M9", 245.660, 58.000], ["M9", 255.660, 92.000], ["M9", 255.660, 94.000], ["M9", 255.660, 96.000], ["M9", 255.660, 98.000], ["M9", 255.660, 100.000], ["M9", 255.660, 102.000], ["M9", 255.660, 104.000], ["M9", 255.660, 106.000], ["M9", 255.660, 108.000], ["M9", 250.660, 92.000], ["M9", 250.660, 94.000], ["M9", 250.660, 96.000], ["M9", 250.660, 98.000], ["M9", 250.660, 100.000], ["M9", 250.660, 102.000], ["M9", 250.660, 104.000], ["M9", 250.660, 106.000], ["M9", 250.660, 108.000], ["M9", 245.660, 92.000], ["M9", 245.660, 94.000], ["M9", 245.660, 96.000], ["M9", 245.660, 98.000], ["M9", 245.660, 100.000], ["M9", 245.660, 102.000], ["M9", 245.660, 104.000], ["M9", 245.660, 106.000], ["M9", 245.660, 108.000], ["M9", 255.660, 142.000], ["M9", 255.660, 144.000], ["M9", 255.660, 146.000], ["M9", 255.660, 148.000], ["M9", 255.660, 150.000], ["M9", 255.660, 152.000], ["M9", 255.660, 154.000], ["M9", 255.660, 156.000], ["M9", 255.660, 158.000], ["M9", 250.660, 142.000], ["M9", 250.660, 144.000], ["M9", 250.660, 146.000], ["M9", 250.660, 148.000], ["M9", 250.660, 150.000], ["M9", 250.660, 152.000], ["M9", 250.660, 154.000], ["M9", 250.660, 156.000], ["M9", 250.660, 158.000], ["M9", 245.660, 142.000], ["M9", 245.660, 144.000], ["M9", 245.660, 146.000], ["M9", 245.660, 148.000], ["M9", 245.660, 150.000], ["M9", 245.660, 152.000], ["M9", 245.660, 154.000], ["M9", 245.660, 156.000], ["M9", 245.660, 158.000]]
