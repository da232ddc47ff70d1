# Power feed points under the bumps, written by scripts/bump_sources.py from the power grid
# stage's DEF and bump list. Regenerate with 'make bump-sources'; do not edit.

[power]
sources.VDD = [["M9", 22.250, 22.500], ["M9", 22.250, 25.500], ["M9", 22.250, 28.500], ["M9", 22.250, 31.500], ["M9", 22.250, 34.500], ["M9", 17.250, 22.500], ["M9", 17.250, 25.500], ["M9", 17.250, 28.500], ["M9", 17.250, 31.500], ["M9", 17.250, 34.500], ["M9", 12.250, 22.500], ["M9", 12.250, 25.500], ["M9", 12.250, 28.500], ["M9", 12.250, 31.500], ["M9", 12.250, 34.500], ["M9", 72.250, 72.500], ["M9", 72.250, 75.500], ["M9", 72.250, 78.500], ["M9", 72.250, 81.500], ["M9", 72.250, 84.500], ["M9", 67.250, 72.500], ["M9", 67.250, 75.500], ["M9", 67.250, 78.500], ["M9", 67.250, 81.500], ["M9", 67.250, 84.500], ["M9", 62.250, 72.500], ["M9", 62.250, 75.500], ["M9", 62.250, 78.500], ["M9", 62.250, 81.500], ["M9", 62.250, 84.500], ["M9", 122.250, 22.500], ["M9", 122.250, 25.500], ["M9", 122.250, 28.500], ["M9", 122.250, 31.500], ["M9", 122.250, 34.500], ["M9", 117.250, 22.500], ["M9", 117.250, 25.500], ["M9", 117.250, 28.500], ["M9", 117.250, 31.500], ["M9", 117.250, 34.500], ["M9", 112.250, 22.500], ["M9", 112.250, 25.500], ["M9", 112.250, 28.500], ["M9", 112.250, 31.500], ["M9", 112.250, 34.500], ["M9", 172.250, 72.500], ["M9", 172.250, 75.500], ["M9", 172.250, 78.500], ["M9", 172.250, 81.500], ["M9", 172.250, 84.500], ["M9", 167.250, 72.500], ["M9", 167.250, 75.500], ["M9", 167.250, 78.500], ["M9", 167.250, 81.500], ["M9", 167.250, 84.500], ["M9", 162.250, 72.500], ["M9", 162.250, 75.500], ["M9", 162.250, 78.500], ["M9", 162.250, 81.500], ["M9", 162.250, 84.500], ["M9", 222.250, 22.500], ["M9", 222.250, 25.500], ["M9", 222.250, 28.500], ["M9", 222.250, 31.500], ["M9", 222.250, 34.500], ["M9", 217.250, 22.500], ["M9", 217.250, 25.500], ["M9", 217.250, 28.500], ["M9", 217.250, 31.500], ["M9", 217.250, 34.500], ["M9", 212.250, 22.500], ["M9", 212.250, 25.500], ["M9", 212.250, 28.500], ["M9", 212.250, 31.500], ["M9", 212.250, 34.500], ["M9", 272.250, 72.500], ["M9", 272.250, 75.500], ["M9", 272.250, 78.500], ["M9", 272.250, 81.500], ["M9", 272.250, 84.500], ["M9", 267.250, 72.500], ["M9", 267.250, 75.500], ["M9", 267.250, 78.500], ["M9", 267.250, 81.500], ["M9", 267.250, 84.500], ["M9", 262.250, 72.500], ["M9", 262.250, 75.500], ["M9", 262.250, 78.500], ["M9", 262.250, 81.500], ["M9", 262.250, 84.500], ["M9", 322.250, 22.500], ["M9", 322.250, 25.500], ["M9", 322.250, 28.500], ["M9", 322.250, 31.500], ["M9", 322.250, 34.500], ["M9", 317.250, 22.500], ["M9", 317.250, 25.500], ["M9", 317.250, 28.500], ["M9", 317.250, 31.500], ["M9", 317.250, 34.500], ["M9", 312.250, 22.500], ["M9", 312.250, 25.500], ["M9", 312.250, 28.500], ["M9", 312.250, 31.500], ["M9", 312.250, 34.500], ["M9", 372.250, 72.500], ["M9", 372.250, 75.500], ["M9", 372.250, 78.500], ["M9", 372.250, 81.500], ["M9", 372.250, 84.500], ["M9", 367.250, 72.500], ["M9", 367.250, 75.500], ["M9", 367.250, 78.500], ["M9", 367.250, 81.500], ["M9", 367.250, 84.500], ["M9", 362.250, 72.500], ["M9", 362.250, 75.500], ["M9", 362.250, 78.500], ["M9", 362.250, 81.500], ["M9", 362.250, 84.500], ["M9", 422.250, 22.500], ["M9", 422.250, 25.500], ["M9", 422.250, 28.500], ["M9", 422.250, 31.500], ["M9", 422.250, 34.500], ["M9", 417.250, 22.500], ["M9", 417.250, 25.500], ["M9", 417.250, 28.500], ["M9", 417.250, 31.500], ["M9", 417.250, 34.500], ["M9", 412.250, 22.500], ["M9", 412.250, 25.500], ["M9", 412.250, 28.500], ["M9", 412.250, 31.500], ["M9", 412.250, 34.500]]
sources.VSS = [["M9", 19.750, 72.500], ["M9", 19.750, 75.500], ["M9", 19.750, 78.500], ["M9", 19.750, 81.500], ["M9", 19.750, 84.500], ["M9", 14.750, 72.500], ["M9", 14.750, 75.500], ["M9", 14.750, 78.500], ["M9", 14.750, 81.500], ["M9", 14.750, 84.500], ["M9", 9.750, 72.500], ["M9", 9.750, 75.500], ["M9", 9.750, 78.500], ["M9", 9.750, 81.500], ["M9", 9.750, 84.500], ["M9", 69.750, 22.500], ["M9", 69.750, 25.500], ["M9", 69.750, 28.500], ["M9", 69.750, 31.500], ["M9", 69.750, 34.500], ["M9", 64.750, 22.500], ["M9", 64.750, 25.500], ["M9", 64.750, 28.500], ["M9", 64.750, 31.500], ["M9", 64.750, 34.500], ["M9", 59.750, 22.500], ["M9", 59.750, 25.500], ["M9", 59.750, 28.500], ["M9", 59.750, 31.500], ["M9", 59.750, 34.500], ["M9", 119.750, 72.500], ["M9", 119.750, 75.500], ["M9", 119.750, 78.500], ["M9", 119.750, 81.500], ["M9", 119.750, 84.500], ["M9", 114.750, 72.500], ["M9", 114.750, 75.500], ["M9", 114.750, 78.500], ["M9", 114.750, 81.500], ["M9", 114.750, 84.500], ["M9", 109.750, 72.500], ["M9", 109.750, 75.500], ["M9", 109.750, 78.500], ["M9", 109.750, 81.500], ["M9", 109.750, 84.500], ["M9", 169.750, 22.500], ["M9", 169.750, 25.500], ["M9", 169.750, 28.500], ["M9", 169.750, 31.500], ["M9", 169.750, 34.500], ["M9", 164.750, 22.500], ["M9", 164.750, 25.500], ["M9", 164.750, 28.500], ["M9", 164.750, 31.500], ["M9", 164.750, 34.500], ["M9", 159.750, 22.500], ["M9", 159.750, 25.500], ["M9", 159.750, 28.500], ["M9", 159.750, 31.500], ["M9", 159.750, 34.500], ["M9", 219.750, 72.500], ["M9", 219.750, 75.500], ["M9", 219.750, 78.500], ["M9", 219.750, 81.500], ["M9", 219.750, 84.500], ["M9", 214.750, 72.500], ["M9", 214.750, 75.500], ["M9", 214.750, 78.500], ["M9", 214.750, 81.500], ["M9", 214.750, 84.500], ["M9", 209.750, 72.500], ["M9", 209.750, 75.500], ["M9", 209.750, 78.500], ["M9", 209.750, 81.500], ["M9", 209.750, 84.500], ["M9", 269.750, 22.500], ["M9", 269.750, 25.500], ["M9", 269.750, 28.500], ["M9", 269.750, 31.500], ["M9", 269.750, 34.500], ["M9", 264.750, 22.500], ["M9", 264.750, 25.500], ["M9", 264.750, 28.500], ["M9", 264.750, 31.500], ["M9", 264.750, 34.500], ["M9", 259.750, 22.500], ["M9", 259.750, 25.500], ["M9", 259.750, 28.500], ["M9", 259.750, 31.500], ["M9", 259.750, 34.500], ["M9", 319.750, 72.500], ["M9", 319.750, 75.500], ["M9", 319.750, 78.500], ["M9", 319.750, 81.500], ["M9", 319.750, 84.500], ["M9", 314.750, 72.500], ["M9", 314.750, 75.500], ["M9", 314.750, 78.500], ["M9", 314.750, 81.500], ["M9", 314.750, 84.500], ["M9", 309.750, 72.500], ["M9", 309.750, 75.500], ["M9", 309.750, 78.500], ["M9", 309.750, 81.500], ["M9", 309.750, 84.500], ["M9", 369.750, 22.500], ["M9", 369.750, 25.500], ["M9", 369.750, 28.500], ["M9", 369.750, 31.500], ["M9", 369.750, 34.500], ["M9", 364.750, 22.500], ["M9", 364.750, 25.500], ["M9", 364.750, 28.500], ["M9", 364.750, 31.500], ["M9", 364.750, 34.500], ["M9", 359.750, 22.500], ["M9", 359.750, 25.500], ["M9", 359.750, 28.500], ["M9", 359.750, 31.500], ["M9", 359.750, 34.500], ["M9", 419.750, 72.500], ["M9", 419.750, 75.500], ["M9", 419.750, 78.500], ["M9", 419.750, 81.500], ["M9", 419.750, 84.500], ["M9", 414.750, 72.500], ["M9", 414.750, 75.500], ["M9", 414.750, 78.500], ["M9", 414.750, 81.500], ["M9", 414.750, 84.500], ["M9", 409.750, 72.500], ["M9", 409.750, 75.500], ["M9", 409.750, 78.500], ["M9", 409.750, 81.500], ["M9", 409.750, 84.500]]
