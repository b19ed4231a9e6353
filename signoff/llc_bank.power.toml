# Bank supply feed points, written by scripts/bank_power_sources.py
# from the routed bank and the slice floorplan, for u_bank0:
# each is where a slice M7 strap crosses a bank M6 strap of its net.
[power]
sources.VDD = [["M6", 3.584, 1.437], ["M6", 14.384, 1.437], ["M6", 25.184, 1.437], ["M6", 35.984, 1.437], ["M6", 46.784, 1.437], ["M6", 57.584, 1.437], ["M6", 68.384, 1.437], ["M6", 79.184, 1.437], ["M6", 89.984, 1.437], ["M6", 100.784, 1.437], ["M6", 111.584, 1.437], ["M6", 122.384, 1.437], ["M6", 133.184, 1.437], ["M6", 143.984, 1.437], ["M6", 154.784, 1.437], ["M6", 165.584, 1.437], ["M6", 176.384, 1.437], ["M6", 187.184, 1.437], ["M6", 197.984, 1.437], ["M6", 208.784, 1.437], ["M6", 3.584, 6.837], ["M6", 14.384, 6.837], ["M6", 25.184, 6.837], ["M6", 35.984, 6.837], ["M6", 46.784, 6.837], ["M6", 57.584, 6.837], ["M6", 68.384, 6.837], ["M6", 79.184, 6.837], ["M6", 89.984, 6.837], ["M6", 100.784, 6.837], ["M6", 111.584, 6.837], ["M6", 122.384, 6.837], ["M6", 133.184, 6.837], ["M6", 143.984, 6.837], ["M6", 154.784, 6.837], ["M6", 165.584, 6.837], ["M6", 176.384, 6.837], ["M6", 187.184, 6.837], ["M6", 197.984, 6.837], ["M6", 208.784, 6.837], ["M6", 3.584, 12.237], ["M6", 14.384, 12.237], ["M6", 25.184, 12.237], ["M6", 35.984, 12.237], ["M6", 46.784, 12.237], ["M6", 57.584, 12.237], ["M6", 68.384, 12.237], ["M6", 79.184, 12.237], ["M6", 89.984, 12.237], ["M6", 100.784, 12.237], ["M6", 111.584, 12.237], ["M6", 122.384, 12.237], ["M6", 133.184, 12.237], ["M6", 143.984, 12.237], ["M6", 154.784, 12.237], ["M6", 165.584, 12.237], ["M6", 176.384, 12.237], ["M6", 187.184, 12.237], ["M6", 197.984, 12.237], ["M6", 208.784, 12.237], ["M6", 3.584, 17.637], ["M6", 14.384, 17.637], ["M6", 25.184, 17.637], ["M6", 35.984, 17.637], ["M6", 46.784, 17.637], ["M6", 57.584, 17.637], ["M6", 68.384, 17.637], ["M6", 79.184, 17.637], ["M6", 89.984, 17.637], ["M6", 100.784, 17.637], ["M6", 111.584, 17.637], ["M6", 122.384, 17.637], ["M6", 133.184, 17.637], ["M6", 143.984, 17.637], ["M6", 154.784, 17.637], ["M6", 165.584, 17.637], ["M6", 176.384, 17.637], ["M6", 187.184, 17.637], ["M6", 197.984, 17.637], ["M6", 208.784, 17.637], ["M6", 3.584, 23.037], ["M6", 14.384, 23.037], ["M6", 25.184, 23.037], ["M6", 35.984, 23.037], ["M6", 46.784, 23.037], ["M6", 57.584, 23.037], ["M6", 68.384, 23.037], ["M6", 79.184, 23.037], ["M6", 89.984, 23.037], ["M6", 100.784, 23.037], ["M6", 111.584, 23.037], ["M6", 122.384, 23.037], ["M6", 133.184, 23.037], ["M6", 143.984, 23.037], ["M6", 154.784, 23.037], ["M6", 165.584, 23.037], ["M6", 176.384, 23.037], ["M6", 187.184, 23.037], ["M6", 197.984, 23.037], ["M6", 208.784, 23.037], ["M6", 3.584, 28.437], ["M6", 14.384, 28.437], ["M6", 25.184, 28.437], ["M6", 35.984, 28.437], ["M6", 46.784, 28.437], ["M6", 57.584, 28.437], ["M6", 68.384, 28.437], ["M6", 79.184, 28.437], ["M6", 89.984, 28.437], ["M6", 100.784, 28.437], ["M6", 111.584, 28.437], ["M6", 122.384, 28.437], ["M6", 133.184, 28.437], ["M6", 143.984, 28.437], ["M6", 154.784, 28.437], ["M6", 165.584, 28.437], ["M6", 176.384, 28.437], ["M6", 187.184, 28.437], ["M6", 197.984, 28.437], ["M6", 208.784, 28.437], ["M6", 3.584, 33.837], ["M6", 14.384, 33.837], ["M6", 25.184, 33.837], ["M6", 35.984, 33.837], ["M6", 46.784, 33.837], ["M6", 57.584, 33.837], ["M6", 68.384, 33.837], ["M6", 79.184, 33.837], ["M6", 89.984, 33.837], ["M6", 100.784, 33.837], ["M6", 111.584, 33.837], ["M6", 122.384, 33.837], ["M6", 133.184, 33.837], ["M6", 143.984, 33.837], ["M6", 154.784, 33.837], ["M6", 165.584, 33.837], ["M6", 176.384, 33.837], ["M6", 187.184, 33.837], ["M6", 197.984, 33.837], ["M6", 208.784, 33.837], ["M6", 3.584, 39.237], ["M6", 14.384, 39.237], ["M6", 25.184, 39.237], ["M6", 35.984, 39.237], ["M6", 46.784, 39.237], ["M6", 57.584, 39.237], ["M6", 68.384, 39.237], ["M6", 79.184, 39.237], ["M6", 89.984, 39.237], ["M6", 100.784, 39.237], ["M6", 111.584, 39.237], ["M6", 122.384, 39.237], ["M6", 133.184, 39.237], ["M6", 143.984, 39.237], ["M6", 154.784, 39.237], ["M6", 165.584, 39.237], ["M6", 176.384, 39.237], ["M6", 187.184, 39.237], ["M6", 197.984, 39.237], ["M6", 208.784, 39.237], ["M6", 3.584, 44.637], ["M6", 14.384, 44.637], ["M6", 25.184, 44.637], ["M6", 35.984, 44.637], ["M6", 46.784, 44.637], ["M6", 57.584, 44.637], ["M6", 68.384, 44.637], ["M6", 79.184, 44.637], ["M6", 89.984, 44.637], ["M6", 100.784, 44.637], ["M6", 111.584, 44.637], ["M6", 122.384, 44.637], ["M6", 133.184, 44.637], ["M6", 143.984, 44.637], ["M6", 154.784, 44.637], ["M6", 165.584, 44.637], ["M6", 176.384, 44.637], ["M6", 187.184, 44.637], ["M6", 197.984, 44.637], ["M6", 208.784, 44.637], ["M6", 3.584, 50.037], ["M6", 14.384, 50.037], ["M6", 25.184, 50.037], ["M6", 35.984, 50.037], ["M6", 46.784, 50.037], ["M6", 57.584, 50.037], ["M6", 68.384, 50.037], ["M6", 79.184, 50.037], ["M6", 89.984, 50.037], ["M6", 100.784, 50.037], ["M6", 111.584, 50.037], ["M6", 122.384, 50.037], ["M6", 133.184, 50.037], ["M6", 143.984, 50.037], ["M6", 154.784, 50.037], ["M6", 165.584, 50.037], ["M6", 176.384, 50.037], ["M6", 187.184, 50.037], ["M6", 197.984, 50.037], ["M6", 208.784, 50.037], ["M6", 3.584, 55.437], ["M6", 14.384, 55.437], ["M6", 25.184, 55.437], ["M6", 35.984, 55.437], ["M6", 46.784, 55.437], ["M6", 57.584, 55.437], ["M6", 68.384, 55.437], ["M6", 79.184, 55.437], ["M6", 89.984, 55.437], ["M6", 100.784, 55.437], ["M6", 111.584, 55.437], ["M6", 122.384, 55.437], ["M6", 133.184, 55.437], ["M6", 143.984, 55.437], ["M6", 154.784, 55.437], ["M6", 165.584, 55.437], ["M6", 176.384, 55.437], ["M6", 187.184, 55.437], ["M6", 197.984, 55.437], ["M6", 208.784, 55.437], ["M6", 3.584, 60.837], ["M6", 14.384, 60.837], ["M6", 25.184, 60.837], ["M6", 35.984, 60.837], ["M6", 46.784, 60.837], ["M6", 57.584, 60.837], ["M6", 68.384, 60.837], ["M6", 79.184, 60.837], ["M6", 89.984, 60.837], ["M6", 100.784, 60.837], ["M6", 111.584, 60.837], ["M6", 122.384, 60.837], ["M6", 133.184, 60.837], ["M6", 143.984, 60.837], ["M6", 154.784, 60.837], ["M6", 165.584, 60.837], ["M6", 176.384, 60.837], ["M6", 187.184, 60.837], ["M6", 197.984, 60.837], ["M6", 208.784, 60.837], ["M6", 3.584, 66.237], ["M6", 14.384, 66.237], ["M6", 25.184, 66.237], ["M6", 35.984, 66.237], ["M6", 46.784, 66.237], ["M6", 57.584, 66.237], ["M6", 68.384, 66.237], ["M6", 79.184, 66.237], ["M6", 89.984, 66.237], ["M6", 100.784, 66.237], ["M6", 111.584, 66.237], ["M6", 122.384, 66.237], ["M6", 133.184, 66.237], ["M6", 143.984, 66.237], ["M6", 154.784, 66.237], ["M6", 165.584, 66.237], ["M6", 176.384, 66.237], ["M6", 187.184, 66.237], ["M6", 197.984, 66.237], ["M6", 208.784, 66.237], ["M6", 3.584, 71.637], ["M6", 14.384, 71.637], ["M6", 25.184, 71.637], ["M6", 35.984, 71.637], ["M6", 46.784, 71.637], ["M6", 57.584, 71.637], ["M6", 68.384, 71.637], ["M6", 79.184, 71.637], ["M6", 89.984, 71.637], ["M6", 100.784, 71.637], ["M6", 111.584, 71.637], ["M6", 122.384, 71.637], ["M6", 133.184, 71.637], ["M6", 143.984, 71.637], ["M6", 154.784, 71.637], ["M6", 165.584, 71.637], ["M6", 176.384, 71.637], ["M6", 187.184, 71.637], ["M6", 197.984, 71.637], ["M6", 208.784, 71.637], ["M6", 3.584, 77.037], ["M6", 14.384, 77.037], ["M6", 25.184, 77.037], ["M6", 35.984, 77.037], ["M6", 46.784, 77.037], ["M6", 57.584, 77.037], ["M6", 68.384, 77.037], ["M6", 79.184, 77.037], ["M6", 89.984, 77.037], ["M6", 100.784, 77.037], ["M6", 111.584, 77.037], ["M6", 122.384, 77.037], ["M6", 133.184, 77.037], ["M6", 143.984, 77.037], ["M6", 154.784, 77.037], ["M6", 165.584, 77.037], ["M6", 176.384, 77.037], ["M6", 187.184, 77.037], ["M6", 197.984, 77.037], ["M6", 208.784, 77.037], ["M6", 3.584, 82.437], ["M6", 14.384, 82.437], ["M6", 25.184, 82.437], ["M6", 35.984, 82.437], ["M6", 46.784, 82.437], ["M6", 57.584, 82.437], ["M6", 68.384, 82.437], ["M6", 79.184, 82.437], ["M6", 89.984, 82.437], ["M6", 100.784, 82.437], ["M6", 111.584, 82.437], ["M6", 122.384, 82.437], ["M6", 133.184, 82.437], ["M6", 143.984, 82.437], ["M6", 154.784, 82.437], ["M6", 165.584, 82.437], ["M6", 176.384, 82.437], ["M6", 187.184, 82.437], ["M6", 197.984, 82.437], ["M6", 208.784, 82.437], ["M6", 3.584, 87.837], ["M6", 14.384, 87.837], ["M6", 25.184, 87.837], ["M6", 35.984, 87.837], ["M6", 46.784, 87.837], ["M6", 57.584, 87.837], ["M6", 68.384, 87.837], ["M6", 79.184, 87.837], ["M6", 89.984, 87.837], ["M6", 100.784, 87.837], ["M6", 111.584, 87.837], ["M6", 122.384, 87.837], ["M6", 133.184, 87.837], ["M6", 143.984, 87.837], ["M6", 154.784, 87.837], ["M6", 165.584, 87.837], ["M6", 176.384, 87.837], ["M6", 187.184, 87.837], ["M6", 197.984, 87.837], ["M6", 208.784, 87.837], ["M6", 3.584, 93.237], ["M6", 14.384, 93.237], ["M6", 25.184, 93.237], ["M6", 35.984, 93.237], ["M6", 46.784, 93.237], ["M6", 57.584, 93.237], ["M6", 68.384, 93.237], ["M6", 79.184, 93.237], ["M6", 89.984, 93.237], ["M6", 100.784, 93.237], ["M6", 111.584, 93.237], ["M6", 122.384, 93.237], ["M6", 133.184, 93.237], ["M6", 143.984, 93.237], ["M6", 154.784, 93.237], ["M6", 165.584, 93.237], ["M6", 176.384, 93.237], ["M6", 187.184, 93.237], ["M6", 197.984, 93.237], ["M6", 208.784, 93.237], ["M6", 3.584, 98.637], ["M6", 14.384, 98.637], ["M6", 25.184, 98.637], ["M6", 35.984, 98.637], ["M6", 46.784, 98.637], ["M6", 57.584, 98.637], ["M6", 68.384, 98.637], ["M6", 79.184, 98.637], ["M6", 89.984, 98.637], ["M6", 100.784, 98.637], ["M6", 111.584, 98.637], ["M6", 122.384, 98.637], ["M6", 133.184, 98.637], ["M6", 143.984, 98.637], ["M6", 154.784, 98.637], ["M6", 165.584, 98.637], ["M6", 176.384, 98.637], ["M6", 187.184, 98.637], ["M6", 197.984, 98.637], ["M6", 208.784, 98.637], ["M6", 3.584, 104.037], ["M6", 14.384, 104.037], ["M6", 25.184, 104.037], ["M6", 35.984, 104.037], ["M6", 46.784, 104.037], ["M6", 57.584, 104.037], ["M6", 68.384, 104.037], ["M6", 79.184, 104.037], ["M6", 89.984, 104.037], ["M6", 100.784, 104.037], ["M6", 111.584, 104.037], ["M6", 122.384, 104.037], ["M6", 133.184, 104.037], ["M6", 143.984, 104.037], ["M6", 154.784, 104.037], ["M6", 165.584, 104.037], ["M6", 176.384, 104.037], ["M6", 187.184, 104.037], ["M6", 197.984, 104.037], ["M6", 208.784, 104.037], ["M6", 3.584, 109.437], ["M6", 14.384, 109.437], ["M6", 25.184, 109.437], ["M6", 35.984, 109.437], ["M6", 46.784, 109.437], ["M6", 57.584, 109.437], ["M6", 68.384, 109.437], ["M6", 79.184, 109.437], ["M6", 89.984, 109.437], ["M6", 100.784, 109.437], ["M6", 111.584, 109.437], ["M6", 122.384, 109.437], ["M6", 133.184, 109.437], ["M6", 143.984, 109.437], ["M6", 154.784, 109.437], ["M6", 165.584, 109.437], ["M6", 176.384, 109.437], ["M6", 187.184, 109.437], ["M6", 197.984, 109.437], ["M6", 208.784, 109.437], ["M6", 3.584, 114.837], ["M6", 14.384, 114.837], ["M6", 25.184, 114.837], ["M6", 35.984, 114.837], ["M6", 46.784, 114.837], ["M6", 57.584, 114.837], ["M6", 68.384, 114.837], ["M6", 79.184, 114.837], ["M6", 89.984, 114.837], ["M6", 100.784, 114.837], ["M6", 111.584, 114.837], ["M6", 122.384, 114.837], ["M6", 133.184, 114.837], ["M6", 143.984, 114.837], ["M6", 154.784, 114.837], ["M6", 165.584, 114.837], ["M6", 176.384, 114.837], ["M6", 187.184, 114.837], ["M6", 197.984, 114.837], ["M6", 208.784, 114.837], ["M6", 3.584, 120.237], ["M6", 14.384, 120.237], ["M6", 25.184, 120.237], ["M6", 35.984, 120.237], ["M6", 46.784, 120.237], ["M6", 57.584, 120.237], ["M6", 68.384, 120.237], ["M6", 79.184, 120.237], ["M6", 89.984, 120.237], ["M6", 100.784, 120.237], ["M6", 111.584, 120.237], ["M6", 122.384, 120.237], ["M6", 133.184, 120.237], ["M6", 143.984, 120.237], ["M6", 154.784, 120.237], ["M6", 165.584, 120.237], ["M6", 176.384, 120.237], ["M6", 187.184, 120.237], ["M6", 197.984, 120.237], ["M6", 208.784, 120.237], ["M6", 3.584, 125.637], ["M6", 14.384, 125.637], ["M6", 25.184, 125.637], ["M6", 35.984, 125.637], ["M6", 46.784, 125.637], ["M6", 57.584, 125.637], ["M6", 68.384, 125.637], ["M6", 79.184, 125.637], ["M6", 89.984, 125.637], ["M6", 100.784, 125.637], ["M6", 111.584, 125.637], ["M6", 122.384, 125.637], ["M6", 133.184, 125.637], ["M6", 143.984, 125.637], ["M6", 154.784, 125.637], ["M6", 165.584, 125.637], ["M6", 176.384, 125.637], ["M6", 187.184, 125.637], ["M6", 197.984, 125.637], ["M6", 208.784, 125.637], ["M6", 3.584, 131.037], ["M6", 14.384, 131.037], ["M6", 25.184, 131.037], ["M6", 35.984, 131.037], ["M6", 46.784, 131.037], ["M6", 57.584, 131.037], ["M6", 68.384, 131.037], ["M6", 79.184, 131.037], ["M6", 89.984, 131.037], ["M6", 100.784, 131.037], ["M6", 111.584, 131.037], ["M6", 122.384, 131.037], ["M6", 133.184, 131.037], ["M6", 143.984, 131.037], ["M6", 154.784, 131.037], ["M6", 165.584, 131.037], ["M6", 176.384, 131.037], ["M6", 187.184, 131.037], ["M6", 197.984, 131.037], ["M6", 208.784, 131.037], ["M6", 3.584, 136.437], ["M6", 14.384, 136.437], ["M6", 25.184, 136.437], ["M6", 35.984, 136.437], ["M6", 46.784, 136.437], ["M6", 57.584, 136.437], ["M6", 68.384, 136.437], ["M6", 79.184, 136.437], ["M6", 89.984, 136.437], ["M6", 100.784, 136.437], ["M6", 111.584, 136.437], ["M6", 122.384, 136.437], ["M6", 133.184, 136.437], ["M6", 143.984, 136.437], ["M6", 154.784, 136.437], ["M6", 165.584, 136.437], ["M6", 176.384, 136.437], ["M6", 187.184, 136.437], ["M6", 197.984, 136.437], ["M6", 208.784, 136.437], ["M6", 3.584, 141.837], ["M6", 14.384, 141.837], ["M6", 25.184, 141.837], ["M6", 35.984, 141.837], ["M6", 46.784, 141.837], ["M6", 57.584, 141.837], ["M6", 68.384, 141.837], ["M6", 79.184, 141.837], ["M6", 89.984, 141.837], ["M6", 100.784, 141.837], ["M6", 111.584, 141.837], ["M6", 122.384, 141.837], ["M6", 133.184, 141.837], ["M6", 143.984, 141.837], ["M6", 154.784, 141.837], ["M6", 165.584, 141.837], ["M6", 176.384, 141.837], ["M6", 187.184, 141.837], ["M6", 197.984, 141.837], ["M6", 208.784, 141.837], ["M6", 3.584, 147.237], ["M6", 14.384, 147.237], ["M6", 25.184, 147.237], ["M6", 35.984, 147.237], ["M6", 46.784, 147.237], ["M6", 57.584, 147.237], ["M6", 68.384, 147.237], ["M6", 79.184, 147.237], ["M6", 89.984, 147.237], ["M6", 100.784, 147.237], ["M6", 111.584, 147.237], ["M6", 122.384, 147.237], ["M6", 133.184, 147.237], ["M6", 143.984, 147.237], ["M6", 154.784, 147.237], ["M6", 165.584, 147.237], ["M6", 176.384, 147.237], ["M6", 187.184, 147.237], ["M6", 197.984, 147.237], ["M6", 208.784, 147.237], ["M6", 3.584, 152.637], ["M6", 14.384, 152.637], ["M6", 25.184, 152.637], ["M6", 35.984, 152.637], ["M6", 46.784, 152.637], ["M6", 57.584, 152.637], ["M6", 68.384, 152.637], ["M6", 79.184, 152.637], ["M6", 89.984, 152.637], ["M6", 100.784, 152.637], ["M6", 111.584, 152.637], ["M6", 122.384, 152.637], ["M6", 133.184, 152.637], ["M6", 143.984, 152.637], ["M6", 154.784, 152.637], ["M6", 165.584, 152.637], ["M6", 176.384, 152.637], ["M6", 187.184, 152.637], ["M6", 197.984, 152.637], ["M6", 208.784, 152.637], ["M6", 3.584, 158.037], ["M6", 14.384, 158.037], ["M6", 25.184, 158.037], ["M6", 35.984, 158.037], ["M6", 46.784, 158.037], ["M6", 57.584, 158.037], ["M6", 68.384, 158.037], ["M6", 79.184, 158.037], ["M6", 89.984, 158.037], ["M6", 100.784, 158.037], ["M6", 111.584, 158.037], ["M6", 122.384, 158.037], ["M6", 133.184, 158.037], ["M6", 143.984, 158.037], ["M6", 154.784, 158.037], ["M6", 165.584, 158.037], ["M6", 176.384, 158.037], ["M6", 187.184, 158.037], ["M6", 197.984, 158.037], ["M6", 208.784, 158.037], ["M6", 3.584, 163.437], ["M6", 14.384, 163.437], ["M6", 25.184, 163.437], ["M6", 35.984, 163.437], ["M6", 46.784, 163.437], ["M6", 57.584, 163.437], ["M6", 68.384, 163.437], ["M6", 79.184, 163.437], ["M6", 89.984, 163.437], ["M6", 100.784, 163.437], ["M6", 111.584, 163.437], ["M6", 122.384, 163.437], ["M6", 133.184, 163.437], ["M6", 143.984, 163.437], ["M6", 154.784, 163.437], ["M6", 165.584, 163.437], ["M6", 176.384, 163.437], ["M6", 187.184, 163.437], ["M6", 197.984, 163.437], ["M6", 208.784, 163.437], ["M6", 3.584, 168.837], ["M6", 14.384, 168.837], ["M6", 25.184, 168.837], ["M6", 35.984, 168.837], ["M6", 46.784, 168.837], ["M6", 57.584, 168.837], ["M6", 68.384, 168.837], ["M6", 79.184, 168.837], ["M6", 89.984, 168.837], ["M6", 100.784, 168.837], ["M6", 111.584, 168.837], ["M6", 122.384, 168.837], ["M6", 133.184, 168.837], ["M6", 143.984, 168.837], ["M6", 154.784, 168.837], ["M6", 165.584, 168.837], ["M6", 176.384, 168.837], ["M6", 187.184, 168.837], ["M6", 197.984, 168.837], ["M6", 208.784, 168.837], ["M6", 3.584, 174.237], ["M6", 14.384, 174.237], ["M6", 25.184, 174.237], ["M6", 35.984, 174.237], ["M6", 46.784, 174.237], ["M6", 57.584, 174.237], ["M6", 68.384, 174.237], ["M6", 79.184, 174.237], ["M6", 89.984, 174.237], ["M6", 100.784, 174.237], ["M6", 111.584, 174.237], ["M6", 122.384, 174.237], ["M6", 133.184, 174.237], ["M6", 143.984, 174.237], ["M6", 154.784, 174.237], ["M6", 165.584, 174.237], ["M6", 176.384, 174.237], ["M6", 187.184, 174.237], ["M6", 197.984, 174.237], ["M6", 208.784, 174.237], ["M6", 3.584, 179.637], ["M6", 14.384, 179.637], ["M6", 25.184, 179.637], ["M6", 35.984, 179.637], ["M6", 46.784, 179.637], ["M6", 57.584, 179.637], ["M6", 68.384, 179.637], ["M6", 79.184, 179.637], ["M6", 89.984, 179.637], ["M6", 100.784, 179.637], ["M6", 111.584, 179.637], ["M6", 122.384, 179.637], ["M6", 133.184, 179.637], ["M6", 143.984, 179.637], ["M6", 154.784, 179.637], ["M6", 165.584, 179.637], ["M6", 176.384, 179.637], ["M6", 187.184, 179.637], ["M6", 197.984, 179.637], ["M6", 208.784, 179.637], ["M6", 3.584, 185.037], ["M6", 14.384, 185.037], ["M6", 25.184, 185.037], ["M6", 35.984, 185.037], ["M6", 46.784, 185.037], ["M6", 57.584, 185.037], ["M6", 68.384, 185.037], ["M6", 79.184, 185.037], ["M6", 89.984, 185.037], ["M6", 100.784, 185.037], ["M6", 111.584, 185.037], ["M6", 122.384, 185.037], ["M6", 133.184, 185.037], ["M6", 143.984, 185.037], ["M6", 154.784, 185.037], ["M6", 165.584, 185.037], ["M6", 176.384, 185.037], ["M6", 187.184, 185.037], ["M6", 197.984, 185.037], ["M6", 208.784, 185.037]]
sources.VSS = [["M6", 2.720, 1.053], ["M6", 13.520, 1.053], ["M6", 24.320, 1.053], ["M6", 35.120, 1.053], ["M6", 45.920, 1.053], ["M6", 56.720, 1.053], ["M6", 67.520, 1.053], ["M6", 78.320, 1.053], ["M6", 89.120, 1.053], ["M6", 99.920, 1.053], ["M6", 110.720, 1.053], ["M6", 121.520, 1.053], ["M6", 132.320, 1.053], ["M6", 143.120, 1.053], ["M6", 153.920, 1.053], ["M6", 164.720, 1.053], ["M6", 175.520, 1.053], ["M6", 186.320, 1.053], ["M6", 197.120, 1.053], ["M6", 207.920, 1.053], ["M6", 2.720, 6.453], ["M6", 13.520, 6.453], ["M6", 24.320, 6.453], ["M6", 35.120, 6.453], ["M6", 45.920, 6.453], ["M6", 56.720, 6.453], ["M6", 67.520, 6.453], ["M6", 78.320, 6.453], ["M6", 89.120, 6.453], ["M6", 99.920, 6.453], ["M6", 110.720, 6.453], ["M6", 121.520, 6.453], ["M6", 132.320, 6.453], ["M6", 143.120, 6.453], ["M6", 153.920, 6.453], ["M6", 164.720, 6.453], ["M6", 175.520, 6.453], ["M6", 186.320, 6.453], ["M6", 197.120, 6.453], ["M6", 207.920, 6.453], ["M6", 2.720, 11.853], ["M6", 13.520, 11.853], ["M6", 24.320, 11.853], ["M6", 35.120, 11.853], ["M6", 45.920, 11.853], ["M6", 56.720, 11.853], ["M6", 67.520, 11.853], ["M6", 78.320, 11.853], ["M6", 89.120, 11.853], ["M6", 99.920, 11.853], ["M6", 110.720, 11.853], ["M6", 121.520, 11.853], ["M6", 132.320, 11.853], ["M6", 143.120, 11.853], ["M6", 153.920, 11.853], ["M6", 164.720, 11.853], ["M6", 175.520, 11.853], ["M6", 186.320, 11.853], ["M6", 197.120, 11.853], ["M6", 207.920, 11.853], ["M6", 2.720, 17.253], ["M6", 13.520, 17.253], ["M6", 24.320, 17.253], ["M6", 35.120, 17.253], ["M6", 45.920, 17.253], ["M6", 56.720, 17.253], ["M6", 67.520, 17.253], ["M6", 78.320, 17.253], ["M6", 89.120, 17.253], ["M6", 99.920, 17.253], ["M6", 110.720, 17.253], ["M6", 121.520, 17.253], ["M6", 132.320, 17.253], ["M6", 143.120, 17.253], ["M6", 153.920, 17.253], ["M6", 164.720, 17.253], ["M6", 175.520, 17.253], ["M6", 186.320, 17.253], ["M6", 197.120, 17.253], ["M6", 207.920, 17.253], ["M6", 2.720, 22.653], ["M6", 13.520, 22.653], ["M6", 24.320, 22.653], ["M6", 35.120, 22.653], ["M6", 45.920, 22.653], ["M6", 56.720, 22.653], ["M6", 67.520, 22.653], ["M6", 78.320, 22.653], ["M6", 89.120, 22.653], ["M6", 99.920, 22.653], ["M6", 110.720, 22.653], ["M6", 121.520, 22.653], ["M6", 132.320, 22.653], ["M6", 143.120, 22.653], ["M6", 153.920, 22.653], ["M6", 164.720, 22.653], ["M6", 175.520, 22.653], ["M6", 186.320, 22.653], ["M6", 197.120, 22.653], ["M6", 207.920, 22.653], ["M6", 2.720, 28.053], ["M6", 13.520, 28.053], ["M6", 24.320, 28.053], ["M6", 35.120, 28.053], ["M6", 45.920, 28.053], ["M6", 56.720, 28.053], ["M6", 67.520, 28.053], ["M6", 78.320, 28.053], ["M6", 89.120, 28.053], ["M6", 99.920, 28.053], ["M6", 110.720, 28.053], ["M6", 121.520, 28.053], ["M6", 132.320, 28.053], ["M6", 143.120, 28.053], ["M6", 153.920, 28.053], ["M6", 164.720, 28.053], ["M6", 175.520, 28.053], ["M6", 186.320, 28.053], ["M6", 197.120, 28.053], ["M6", 207.920, 28.053], ["M6", 2.720, 33.453], ["M6", 13.520, 33.453], ["M6", 24.320, 33.453], ["M6", 35.120, 33.453], ["M6", 45.920, 33.453], ["M6", 56.720, 33.453], ["M6", 67.520, 33.453], ["M6", 78.320, 33.453], ["M6", 89.120, 33.453], ["M6", 99.920, 33.453], ["M6", 110.720, 33.453], ["M6", 121.520, 33.453], ["M6", 132.320, 33.453], ["M6", 143.120, 33.453], ["M6", 153.920, 33.453], ["M6", 164.720, 33.453], ["M6", 175.520, 33.453], ["M6", 186.320, 33.453], ["M6", 197.120, 33.453], ["M6", 207.920, 33.453], ["M6", 2.720, 38.853], ["M6", 13.520, 38.853], ["M6", 24.320, 38.853], ["M6", 35.120, 38.853], ["M6", 45.920, 38.853], ["M6", 56.720, 38.853], ["M6", 67.520, 38.853], ["M6", 78.320, 38.853], ["M6", 89.120, 38.853], ["M6", 99.920, 38.853], ["M6", 110.720, 38.853], ["M6", 121.520, 38.853], ["M6", 132.320, 38.853], ["M6", 143.120, 38.853], ["M6", 153.920, 38.853], ["M6", 164.720, 38.853], ["M6", 175.520, 38.853], ["M6", 186.320, 38.853], ["M6", 197.120, 38.853], ["M6", 207.920, 38.853], ["M6", 2.720, 44.253], ["M6", 13.520, 44.253], ["M6", 24.320, 44.253], ["M6", 35.120, 44.253], ["M6", 45.920, 44.253], ["M6", 56.720, 44.253], ["M6", 67.520, 44.253], ["M6", 78.320, 44.253], ["M6", 89.120, 44.253], ["M6", 99.920, 44.253], ["M6", 110.720, 44.253], ["M6", 121.520, 44.253], ["M6", 132.320, 44.253], ["M6", 143.120, 44.253], ["M6", 153.920, 44.253], ["M6", 164.720, 44.253], ["M6", 175.520, 44.253], ["M6", 186.320, 44.253], ["M6", 197.120, 44.253], ["M6", 207.920, 44.253], ["M6", 2.720, 49.653], ["M6", 13.520, 49.653], ["M6", 24.320, 49.653], ["M6", 35.120, 49.653], ["M6", 45.920, 49.653], ["M6", 56.720, 49.653], ["M6", 67.520, 49.653], ["M6", 78.320, 49.653], ["M6", 89.120, 49.653], ["M6", 99.920, 49.653], ["M6", 110.720, 49.653], ["M6", 121.520, 49.653], ["M6", 132.320, 49.653], ["M6", 143.120, 49.653], ["M6", 153.920, 49.653], ["M6", 164.720, 49.653], ["M6", 175.520, 49.653], ["M6", 186.320, 49.653], ["M6", 197.120, 49.653], ["M6", 207.920, 49.653], ["M6", 2.720, 55.053], ["M6", 13.520, 55.053], ["M6", 24.320, 55.053], ["M6", 35.120, 55.053], ["M6", 45.920, 55.053], ["M6", 56.720, 55.053], ["M6", 67.520, 55.053], ["M6", 78.320, 55.053], ["M6", 89.120, 55.053], ["M6", 99.920, 55.053], ["M6", 110.720, 55.053], ["M6", 121.520, 55.053], ["M6", 132.320, 55.053], ["M6", 143.120, 55.053], ["M6", 153.920, 55.053], ["M6", 164.720, 55.053], ["M6", 175.520, 55.053], ["M6", 186.320, 55.053], ["M6", 197.120, 55.053], ["M6", 207.920, 55.053], ["M6", 2.720, 60.453], ["M6", 13.520, 60.453], ["M6", 24.320, 60.453], ["M6", 35.120, 60.453], ["M6", 45.920, 60.453], ["M6", 56.720, 60.453], ["M6", 67.520, 60.453], ["M6", 78.320, 60.453], ["M6", 89.120, 60.453], ["M6", 99.920, 60.453], ["M6", 110.720, 60.453], ["M6", 121.520, 60.453], ["M6", 132.320, 60.453], ["M6", 143.120, 60.453], ["M6", 153.920, 60.453], ["M6", 164.720, 60.453], ["M6", 175.520, 60.453], ["M6", 186.320, 60.453], ["M6", 197.120, 60.453], ["M6", 207.920, 60.453], ["M6", 2.720, 65.853], ["M6", 13.520, 65.853], ["M6", 24.320, 65.853], ["M6", 35.120, 65.853], ["M6", 45.920, 65.853], ["M6", 56.720, 65.853], ["M6", 67.520, 65.853], ["M6", 78.320, 65.853], ["M6", 89.120, 65.853], ["M6", 99.920, 65.853], ["M6", 110.720, 65.853], ["M6", 121.520, 65.853], ["M6", 132.320, 65.853], ["M6", 143.120, 65.853], ["M6", 153.920, 65.853], ["M6", 164.720, 65.853], ["M6", 175.520, 65.853], ["M6", 186.320, 65.853], ["M6", 197.120, 65.853], ["M6", 207.920, 65.853], ["M6", 2.720, 71.253], ["M6", 13.520, 71.253], ["M6", 24.320, 71.253], ["M6", 35.120, 71.253], ["M6", 45.920, 71.253], ["M6", 56.720, 71.253], ["M6", 67.520, 71.253], ["M6", 78.320, 71.253], ["M6", 89.120, 71.253], ["M6", 99.920, 71.253], ["M6", 110.720, 71.253], ["M6", 121.520, 71.253], ["M6", 132.320, 71.253], ["M6", 143.120, 71.253], ["M6", 153.920, 71.253], ["M6", 164.720, 71.253], ["M6", 175.520, 71.253], ["M6", 186.320, 71.253], ["M6", 197.120, 71.253], ["M6", 207.920, 71.253], ["M6", 2.720, 76.653], ["M6", 13.520, 76.653], ["M6", 24.320, 76.653], ["M6", 35.120, 76.653], ["M6", 45.920, 76.653], ["M6", 56.720, 76.653], ["M6", 67.520, 76.653], ["M6", 78.320, 76.653], ["M6", 89.120, 76.653], ["M6", 99.920, 76.653], ["M6", 110.720, 76.653], ["M6", 121.520, 76.653], ["M6", 132.320, 76.653], ["M6", 143.120, 76.653], ["M6", 153.920, 76.653], ["M6", 164.720, 76.653], ["M6", 175.520, 76.653], ["M6", 186.320, 76.653], ["M6", 197.120, 76.653], ["M6", 207.920, 76.653], ["M6", 2.720, 82.053], ["M6", 13.520, 82.053], ["M6", 24.320, 82.053], ["M6", 35.120, 82.053], ["M6", 45.920, 82.053], ["M6", 56.720, 82.053], ["M6", 67.520, 82.053], ["M6", 78.320, 82.053], ["M6", 89.120, 82.053], ["M6", 99.920, 82.053], ["M6", 110.720, 82.053], ["M6", 121.520, 82.053], ["M6", 132.320, 82.053], ["M6", 143.120, 82.053], ["M6", 153.920, 82.053], ["M6", 164.720, 82.053], ["M6", 175.520, 82.053], ["M6", 186.320, 82.053], ["M6", 197.120, 82.053], ["M6", 207.920, 82.053], ["M6", 2.720, 87.453], ["M6", 13.520, 87.453], ["M6", 24.320, 87.453], ["M6", 35.120, 87.453], ["M6", 45.920, 87.453], ["M6", 56.720, 87.453], ["M6", 67.520, 87.453], ["M6", 78.320, 87.453], ["M6", 89.120, 87.453], ["M6", 99.920, 87.453], ["M6", 110.720, 87.453], ["M6", 121.520, 87.453], ["M6", 132.320, 87.453], ["M6", 143.120, 87.453], ["M6", 153.920, 87.453], ["M6", 164.720, 87.453], ["M6", 175.520, 87.453], ["M6", 186.320, 87.453], ["M6", 197.120, 87.453], ["M6", 207.920, 87.453], ["M6", 2.720, 92.853], ["M6", 13.520, 92.853], ["M6", 24.320, 92.853], ["M6", 35.120, 92.853], ["M6", 45.920, 92.853], ["M6", 56.720, 92.853], ["M6", 67.520, 92.853], ["M6", 78.320, 92.853], ["M6", 89.120, 92.853], ["M6", 99.920, 92.853], ["M6", 110.720, 92.853], ["M6", 121.520, 92.853], ["M6", 132.320, 92.853], ["M6", 143.120, 92.853], ["M6", 153.920, 92.853], ["M6", 164.720, 92.853], ["M6", 175.520, 92.853], ["M6", 186.320, 92.853], ["M6", 197.120, 92.853], ["M6", 207.920, 92.853], ["M6", 2.720, 98.253], ["M6", 13.520, 98.253], ["M6", 24.320, 98.253], ["M6", 35.120, 98.253], ["M6", 45.920, 98.253], ["M6", 56.720, 98.253], ["M6", 67.520, 98.253], ["M6", 78.320, 98.253], ["M6", 89.120, 98.253], ["M6", 99.920, 98.253], ["M6", 110.720, 98.253], ["M6", 121.520, 98.253], ["M6", 132.320, 98.253], ["M6", 143.120, 98.253], ["M6", 153.920, 98.253], ["M6", 164.720, 98.253], ["M6", 175.520, 98.253], ["M6", 186.320, 98.253], ["M6", 197.120, 98.253], ["M6", 207.920, 98.253], ["M6", 2.720, 103.653], ["M6", 13.520, 103.653], ["M6", 24.320, 103.653], ["M6", 35.120, 103.653], ["M6", 45.920, 103.653], ["M6", 56.720, 103.653], ["M6", 67.520, 103.653], ["M6", 78.320, 103.653], ["M6", 89.120, 103.653], ["M6", 99.920, 103.653], ["M6", 110.720, 103.653], ["M6", 121.520, 103.653], ["M6", 132.320, 103.653], ["M6", 143.120, 103.653], ["M6", 153.920, 103.653], ["M6", 164.720, 103.653], ["M6", 175.520, 103.653], ["M6", 186.320, 103.653], ["M6", 197.120, 103.653], ["M6", 207.920, 103.653], ["M6", 2.720, 109.053], ["M6", 13.520, 109.053], ["M6", 24.320, 109.053], ["M6", 35.120, 109.053], ["M6", 45.920, 109.053], ["M6", 56.720, 109.053], ["M6", 67.520, 109.053], ["M6", 78.320, 109.053], ["M6", 89.120, 109.053], ["M6", 99.920, 109.053], ["M6", 110.720, 109.053], ["M6", 121.520, 109.053], ["M6", 132.320, 109.053], ["M6", 143.120, 109.053], ["M6", 153.920, 109.053], ["M6", 164.720, 109.053], ["M6", 175.520, 109.053], ["M6", 186.320, 109.053], ["M6", 197.120, 109.053], ["M6", 207.920, 109.053], ["M6", 2.720, 114.453], ["M6", 13.520, 114.453], ["M6", 24.320, 114.453], ["M6", 35.120, 114.453], ["M6", 45.920, 114.453], ["M6", 56.720, 114.453], ["M6", 67.520, 114.453], ["M6", 78.320, 114.453], ["M6", 89.120, 114.453], ["M6", 99.920, 114.453], ["M6", 110.720, 114.453], ["M6", 121.520, 114.453], ["M6", 132.320, 114.453], ["M6", 143.120, 114.453], ["M6", 153.920, 114.453], ["M6", 164.720, 114.453], ["M6", 175.520, 114.453], ["M6", 186.320, 114.453], ["M6", 197.120, 114.453], ["M6", 207.920, 114.453], ["M6", 2.720, 119.853], ["M6", 13.520, 119.853], ["M6", 24.320, 119.853], ["M6", 35.120, 119.853], ["M6", 45.920, 119.853], ["M6", 56.720, 119.853], ["M6", 67.520, 119.853], ["M6", 78.320, 119.853], ["M6", 89.120, 119.853], ["M6", 99.920, 119.853], ["M6", 110.720, 119.853], ["M6", 121.520, 119.853], ["M6", 132.320, 119.853], ["M6", 143.120, 119.853], ["M6", 153.920, 119.853], ["M6", 164.720, 119.853], ["M6", 175.520, 119.853], ["M6", 186.320, 119.853], ["M6", 197.120, 119.853], ["M6", 207.920, 119.853], ["M6", 2.720, 125.253], ["M6", 13.520, 125.253], ["M6", 24.320, 125.253], ["M6", 35.120, 125.253], ["M6", 45.920, 125.253], ["M6", 56.720, 125.253], ["M6", 67.520, 125.253], ["M6", 78.320, 125.253], ["M6", 89.120, 125.253], ["M6", 99.920, 125.253], ["M6", 110.720, 125.253], ["M6", 121.520, 125.253], ["M6", 132.320, 125.253], ["M6", 143.120, 125.253], ["M6", 153.920, 125.253], ["M6", 164.720, 125.253], ["M6", 175.520, 125.253], ["M6", 186.320, 125.253], ["M6", 197.120, 125.253], ["M6", 207.920, 125.253], ["M6", 2.720, 130.653], ["M6", 13.520, 130.653], ["M6", 24.320, 130.653], ["M6", 35.120, 130.653], ["M6", 45.920, 130.653], ["M6", 56.720, 130.653], ["M6", 67.520, 130.653], ["M6", 78.320, 130.653], ["M6", 89.120, 130.653], ["M6", 99.920, 130.653], ["M6", 110.720, 130.653], ["M6", 121.520, 130.653], ["M6", 132.320, 130.653], ["M6", 143.120, 130.653], ["M6", 153.920, 130.653], ["M6", 164.720, 130.653], ["M6", 175.520, 130.653], ["M6", 186.320, 130.653], ["M6", 197.120, 130.653], ["M6", 207.920, 130.653], ["M6", 2.720, 136.053], ["M6", 13.520, 136.053], ["M6", 24.320, 136.053], ["M6", 35.120, 136.053], ["M6", 45.920, 136.053], ["M6", 56.720, 136.053], ["M6", 67.520, 136.053], ["M6", 78.320, 136.053], ["M6", 89.120, 136.053], ["M6", 99.920, 136.053], ["M6", 110.720, 136.053], ["M6", 121.520, 136.053], ["M6", 132.320, 136.053], ["M6", 143.120, 136.053], ["M6", 153.920, 136.053], ["M6", 164.720, 136.053], ["M6", 175.520, 136.053], ["M6", 186.320, 136.053], ["M6", 197.120, 136.053], ["M6", 207.920, 136.053], ["M6", 2.720, 141.453], ["M6", 13.520, 141.453], ["M6", 24.320, 141.453], ["M6", 35.120, 141.453], ["M6", 45.920, 141.453], ["M6", 56.720, 141.453], ["M6", 67.520, 141.453], ["M6", 78.320, 141.453], ["M6", 89.120, 141.453], ["M6", 99.920, 141.453], ["M6", 110.720, 141.453], ["M6", 121.520, 141.453], ["M6", 132.320, 141.453], ["M6", 143.120, 141.453], ["M6", 153.920, 141.453], ["M6", 164.720, 141.453], ["M6", 175.520, 141.453], ["M6", 186.320, 141.453], ["M6", 197.120, 141.453], ["M6", 207.920, 141.453], ["M6", 2.720, 146.853], ["M6", 13.520, 146.853], ["M6", 24.320, 146.853], ["M6", 35.120, 146.853], ["M6", 45.920, 146.853], ["M6", 56.720, 146.853], ["M6", 67.520, 146.853], ["M6", 78.320, 146.853], ["M6", 89.120, 146.853], ["M6", 99.920, 146.853], ["M6", 110.720, 146.853], ["M6", 121.520, 146.853], ["M6", 132.320, 146.853], ["M6", 143.120, 146.853], ["M6", 153.920, 146.853], ["M6", 164.720, 146.853], ["M6", 175.520, 146.853], ["M6", 186.320, 146.853], ["M6", 197.120, 146.853], ["M6", 207.920, 146.853], ["M6", 2.720, 152.253], ["M6", 13.520, 152.253], ["M6", 24.320, 152.253], ["M6", 35.120, 152.253], ["M6", 45.920, 152.253], ["M6", 56.720, 152.253], ["M6", 67.520, 152.253], ["M6", 78.320, 152.253], ["M6", 89.120, 152.253], ["M6", 99.920, 152.253], ["M6", 110.720, 152.253], ["M6", 121.520, 152.253], ["M6", 132.320, 152.253], ["M6", 143.120, 152.253], ["M6", 153.920, 152.253], ["M6", 164.720, 152.253], ["M6", 175.520, 152.253], ["M6", 186.320, 152.253], ["M6", 197.120, 152.253], ["M6", 207.920, 152.253], ["M6", 2.720, 157.653], ["M6", 13.520, 157.653], ["M6", 24.320, 157.653], ["M6", 35.120, 157.653], ["M6", 45.920, 157.653], ["M6", 56.720, 157.653], ["M6", 67.520, 157.653], ["M6", 78.320, 157.653], ["M6", 89.120, 157.653], ["M6", 99.920, 157.653], ["M6", 110.720, 157.653], ["M6", 121.520, 157.653], ["M6", 132.320, 157.653], ["M6", 143.120, 157.653], ["M6", 153.920, 157.653], ["M6", 164.720, 157.653], ["M6", 175.520, 157.653], ["M6", 186.320, 157.653], ["M6", 197.120, 157.653], ["M6", 207.920, 157.653], ["M6", 2.720, 163.053], ["M6", 13.520, 163.053], ["M6", 24.320, 163.053], ["M6", 35.120, 163.053], ["M6", 45.920, 163.053], ["M6", 56.720, 163.053], ["M6", 67.520, 163.053], ["M6", 78.320, 163.053], ["M6", 89.120, 163.053], ["M6", 99.920, 163.053], ["M6", 110.720, 163.053], ["M6", 121.520, 163.053], ["M6", 132.320, 163.053], ["M6", 143.120, 163.053], ["M6", 153.920, 163.053], ["M6", 164.720, 163.053], ["M6", 175.520, 163.053], ["M6", 186.320, 163.053], ["M6", 197.120, 163.053], ["M6", 207.920, 163.053], ["M6", 2.720, 168.453], ["M6", 13.520, 168.453], ["M6", 24.320, 168.453], ["M6", 35.120, 168.453], ["M6", 45.920, 168.453], ["M6", 56.720, 168.453], ["M6", 67.520, 168.453], ["M6", 78.320, 168.453], ["M6", 89.120, 168.453], ["M6", 99.920, 168.453], ["M6", 110.720, 168.453], ["M6", 121.520, 168.453], ["M6", 132.320, 168.453], ["M6", 143.120, 168.453], ["M6", 153.920, 168.453], ["M6", 164.720, 168.453], ["M6", 175.520, 168.453], ["M6", 186.320, 168.453], ["M6", 197.120, 168.453], ["M6", 207.920, 168.453], ["M6", 2.720, 173.853], ["M6", 13.520, 173.853], ["M6", 24.320, 173.853], ["M6", 35.120, 173.853], ["M6", 45.920, 173.853], ["M6", 56.720, 173.853], ["M6", 67.520, 173.853], ["M6", 78.320, 173.853], ["M6", 89.120, 173.853], ["M6", 99.920, 173.853], ["M6", 110.720, 173.853], ["M6", 121.520, 173.853], ["M6", 132.320, 173.853], ["M6", 143.120, 173.853], ["M6", 153.920, 173.853], ["M6", 164.720, 173.853], ["M6", 175.520, 173.853], ["M6", 186.320, 173.853], ["M6", 197.120, 173.853], ["M6", 207.920, 173.853], ["M6", 2.720, 179.253], ["M6", 13.520, 179.253], ["M6", 24.320, 179.253], ["M6", 35.120, 179.253], ["M6", 45.920, 179.253], ["M6", 56.720, 179.253], ["M6", 67.520, 179.253], ["M6", 78.320, 179.253], ["M6", 89.120, 179.253], ["M6", 99.920, 179.253], ["M6", 110.720, 179.253], ["M6", 121.520, 179.253], ["M6", 132.320, 179.253], ["M6", 143.120, 179.253], ["M6", 153.920, 179.253], ["M6", 164.720, 179.253], ["M6", 175.520, 179.253], ["M6", 186.320, 179.253], ["M6", 197.120, 179.253], ["M6", 207.920, 179.253], ["M6", 2.720, 184.653], ["M6", 13.520, 184.653], ["M6", 24.320, 184.653], ["M6", 35.120, 184.653], ["M6", 45.920, 184.653], ["M6", 56.720, 184.653], ["M6", 67.520, 184.653], ["M6", 78.320, 184.653], ["M6", 89.120, 184.653], ["M6", 99.920, 184.653], ["M6", 110.720, 184.653], ["M6", 121.520, 184.653], ["M6", 132.320, 184.653], ["M6", 143.120, 184.653], ["M6", 153.920, 184.653], ["M6", 164.720, 184.653], ["M6", 175.520, 184.653], ["M6", 186.320, 184.653], ["M6", 197.120, 184.653], ["M6", 207.920, 184.653]]
