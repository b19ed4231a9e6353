# Bank supply feed points, written by scripts/bank_power_sources.py
# from the routed bank and the slice floorplan, for u_bank0:
# each is where a slice M7 strap crosses a bank M6 strap of its net.
[power]
sources.VDD = [["M6", 3.584, 0.897], ["M6", 14.384, 0.897], ["M6", 25.184, 0.897], ["M6", 35.984, 0.897], ["M6", 46.784, 0.897], ["M6", 57.584, 0.897], ["M6", 68.384, 0.897], ["M6", 79.184, 0.897], ["M6", 89.984, 0.897], ["M6", 100.784, 0.897], ["M6", 111.584, 0.897], ["M6", 122.384, 0.897], ["M6", 133.184, 0.897], ["M6", 143.984, 0.897], ["M6", 154.784, 0.897], ["M6", 165.584, 0.897], ["M6", 176.384, 0.897], ["M6", 187.184, 0.897], ["M6", 197.984, 0.897], ["M6", 208.784, 0.897], ["M6", 3.584, 6.297], ["M6", 14.384, 6.297], ["M6", 25.184, 6.297], ["M6", 35.984, 6.297], ["M6", 46.784, 6.297], ["M6", 57.584, 6.297], ["M6", 68.384, 6.297], ["M6", 79.184, 6.297], ["M6", 89.984, 6.297], ["M6", 100.784, 6.297], ["M6", 111.584, 6.297], ["M6", 122.384, 6.297], ["M6", 133.184, 6.297], ["M6", 143.984, 6.297], ["M6", 154.784, 6.297], ["M6", 165.584, 6.297], ["M6", 176.384, 6.297], ["M6", 187.184, 6.297], ["M6", 197.984, 6.297], ["M6", 208.784, 6.297], ["M6", 3.584, 11.697], ["M6", 14.384, 11.697], ["M6", 25.184, 11.697], ["M6", 35.984, 11.697], ["M6", 46.784, 11.697], ["M6", 57.584, 11.697], ["M6", 68.384, 11.697], ["M6", 79.184, 11.697], ["M6", 89.984, 11.697], ["M6", 100.784, 11.697], ["M6", 111.584, 11.697], ["M6", 122.384, 11.697], ["M6", 133.184, 11.697], ["M6", 143.984, 11.697], ["M6", 154.784, 11.697], ["M6", 165.584, 11.697], ["M6", 176.384, 11.697], ["M6", 187.184, 11.697], ["M6", 197.984, 11.697], ["M6", 208.784, 11.697], ["M6", 3.584, 17.097], ["M6", 14.384, 17.097], ["M6", 25.184, 17.097], ["M6", 35.984, 17.097], ["M6", 46.784, 17.097], ["M6", 57.584, 17.097], ["M6", 68.384, 17.097], ["M6", 79.184, 17.097], ["M6", 89.984, 17.097], ["M6", 100.784, 17.097], ["M6", 111.584, 17.097], ["M6", 122.384, 17.097], ["M6", 133.184, 17.097], ["M6", 143.984, 17.097], ["M6", 154.784, 17.097], ["M6", 165.584, 17.097], ["M6", 176.384, 17.097], ["M6", 187.184, 17.097], ["M6", 197.984, 17.097], ["M6", 208.784, 17.097], ["M6", 3.584, 22.497], ["M6", 14.384, 22.497], ["M6", 25.184, 22.497], ["M6", 35.984, 22.497], ["M6", 46.784, 22.497], ["M6", 57.584, 22.497], ["M6", 68.384, 22.497], ["M6", 79.184, 22.497], ["M6", 89.984, 22.497], ["M6", 100.784, 22.497], ["M6", 111.584, 22.497], ["M6", 122.384, 22.497], ["M6", 133.184, 22.497], ["M6", 143.984, 22.497], ["M6", 154.784, 22.497], ["M6", 165.584, 22.497], ["M6", 176.384, 22.497], ["M6", 187.184, 22.497], ["M6", 197.984, 22.497], ["M6", 208.784, 22.497], ["M6", 3.584, 27.897], ["M6", 14.384, 27.897], ["M6", 25.184, 27.897], ["M6", 35.984, 27.897], ["M6", 46.784, 27.897], ["M6", 57.584, 27.897], ["M6", 68.384, 27.897], ["M6", 79.184, 27.897], ["M6", 89.984, 27.897], ["M6", 100.784, 27.897], ["M6", 111.584, 27.897], ["M6", 122.384, 27.897], ["M6", 133.184, 27.897], ["M6", 143.984, 27.897], ["M6", 154.784, 27.897], ["M6", 165.584, 27.897], ["M6", 176.384, 27.897], ["M6", 187.184, 27.897], ["M6", 197.984, 27.897], ["M6", 208.784, 27.897], ["M6", 3.584, 33.297], ["M6", 14.384, 33.297], ["M6", 25.184, 33.297], ["M6", 35.984, 33.297], ["M6", 46.784, 33.297], ["M6", 57.584, 33.297], ["M6", 68.384, 33.297], ["M6", 79.184, 33.297], ["M6", 89.984, 33.297], ["M6", 100.784, 33.297], ["M6", 111.584, 33.297], ["M6", 122.384, 33.297], ["M6", 133.184, 33.297], ["M6", 143.984, 33.297], ["M6", 154.784, 33.297], ["M6", 165.584, 33.297], ["M6", 176.384, 33.297], ["M6", 187.184, 33.297], ["M6", 197.984, 33.297], ["M6", 208.784, 33.297], ["M6", 3.584, 38.697], ["M6", 14.384, 38.697], ["M6", 25.184, 38.697], ["M6", 35.984, 38.697], ["M6", 46.784, 38.697], ["M6", 57.584, 38.697], ["M6", 68.384, 38.697], ["M6", 79.184, 38.697], ["M6", 89.984, 38.697], ["M6", 100.784, 38.697], ["M6", 111.584, 38.697], ["M6", 122.384, 38.697], ["M6", 133.184, 38.697], ["M6", 143.984, 38.697], ["M6", 154.784, 38.697], ["M6", 165.584, 38.697], ["M6", 176.384, 38.697], ["M6", 187.184, 38.697], ["M6", 197.984, 38.697], ["M6", 208.784, 38.697], ["M6", 3.584, 44.097], ["M6", 14.384, 44.097], ["M6", 25.184, 44.097], ["M6", 35.984, 44.097], ["M6", 46.784, 44.097], ["M6", 57.584, 44.097], ["M6", 68.384, 44.097], ["M6", 79.184, 44.097], ["M6", 89.984, 44.097], ["M6", 100.784, 44.097], ["M6", 111.584, 44.097], ["M6", 122.384, 44.097], ["M6", 133.184, 44.097], ["M6", 143.984, 44.097], ["M6", 154.784, 44.097], ["M6", 165.584, 44.097], ["M6", 176.384, 44.097], ["M6", 187.184, 44.097], ["M6", 197.984, 44.097], ["M6", 208.784, 44.097], ["M6", 3.584, 49.497], ["M6", 14.384, 49.497], ["M6", 25.184, 49.497], ["M6", 35.984, 49.497], ["M6", 46.784, 49.497], ["M6", 57.584, 49.497], ["M6", 68.384, 49.497], ["M6", 79.184, 49.497], ["M6", 89.984, 49.497], ["M6", 100.784, 49.497], ["M6", 111.584, 49.497], ["M6", 122.384, 49.497], ["M6", 133.184, 49.497], ["M6", 143.984, 49.497], ["M6", 154.784, 49.497], ["M6", 165.584, 49.497], ["M6", 176.384, 49.497], ["M6", 187.184, 49.497], ["M6", 197.984, 49.497], ["M6", 208.784, 49.497], ["M6", 3.584, 54.897], ["M6", 14.384, 54.897], ["M6", 25.184, 54.897], ["M6", 35.984, 54.897], ["M6", 46.784, 54.897], ["M6", 57.584, 54.897], ["M6", 68.384, 54.897], ["M6", 79.184, 54.897], ["M6", 89.984, 54.897], ["M6", 100.784, 54.897], ["M6", 111.584, 54.897], ["M6", 122.384, 54.897], ["M6", 133.184, 54.897], ["M6", 143.984, 54.897], ["M6", 154.784, 54.897], ["M6", 165.584, 54.897], ["M6", 176.384, 54.897], ["M6", 187.184, 54.897], ["M6", 197.984, 54.897], ["M6", 208.784, 54.897], ["M6", 3.584, 60.297], ["M6", 14.384, 60.297], ["M6", 25.184, 60.297], ["M6", 35.984, 60.297], ["M6", 46.784, 60.297], ["M6", 57.584, 60.297], ["M6", 68.384, 60.297], ["M6", 79.184, 60.297], ["M6", 89.984, 60.297], ["M6", 100.784, 60.297], ["M6", 111.584, 60.297], ["M6", 122.384, 60.297], ["M6", 133.184, 60.297], ["M6", 143.984, 60.297], ["M6", 154.784, 60.297], ["M6", 165.584, 60.297], ["M6", 176.384, 60.297], ["M6", 187.184, 60.297], ["M6", 197.984, 60.297], ["M6", 208.784, 60.297], ["M6", 3.584, 65.697], ["M6", 14.384, 65.697], ["M6", 25.184, 65.697], ["M6", 35.984, 65.697], ["M6", 46.784, 65.697], ["M6", 57.584, 65.697], ["M6", 68.384, 65.697], ["M6", 79.184, 65.697], ["M6", 89.984, 65.697], ["M6", 100.784, 65.697], ["M6", 111.584, 65.697], ["M6", 122.384, 65.697], ["M6", 133.184, 65.697], ["M6", 143.984, 65.697], ["M6", 154.784, 65.697], ["M6", 165.584, 65.697], ["M6", 176.384, 65.697], ["M6", 187.184, 65.697], ["M6", 197.984, 65.697], ["M6", 208.784, 65.697], ["M6", 3.584, 71.097], ["M6", 14.384, 71.097], ["M6", 25.184, 71.097], ["M6", 35.984, 71.097], ["M6", 46.784, 71.097], ["M6", 57.584, 71.097], ["M6", 68.384, 71.097], ["M6", 79.184, 71.097], ["M6", 89.984, 71.097], ["M6", 100.784, 71.097], ["M6", 111.584, 71.097], ["M6", 122.384, 71.097], ["M6", 133.184, 71.097], ["M6", 143.984, 71.097], ["M6", 154.784, 71.097], ["M6", 165.584, 71.097], ["M6", 176.384, 71.097], ["M6", 187.184, 71.097], ["M6", 197.984, 71.097], ["M6", 208.784, 71.097], ["M6", 3.584, 76.497], ["M6", 14.384, 76.497], ["M6", 25.184, 76.497], ["M6", 35.984, 76.497], ["M6", 46.784, 76.497], ["M6", 57.584, 76.497], ["M6", 68.384, 76.497], ["M6", 79.184, 76.497], ["M6", 89.984, 76.497], ["M6", 100.784, 76.497], ["M6", 111.584, 76.497], ["M6", 122.384, 76.497], ["M6", 133.184, 76.497], ["M6", 143.984, 76.497], ["M6", 154.784, 76.497], ["M6", 165.584, 76.497], ["M6", 176.384, 76.497], ["M6", 187.184, 76.497], ["M6", 197.984, 76.497], ["M6", 208.784, 76.497], ["M6", 3.584, 81.897], ["M6", 14.384, 81.897], ["M6", 25.184, 81.897], ["M6", 35.984, 81.897], ["M6", 46.784, 81.897], ["M6", 57.584, 81.897], ["M6", 68.384, 81.897], ["M6", 79.184, 81.897], ["M6", 89.984, 81.897], ["M6", 100.784, 81.897], ["M6", 111.584, 81.897], ["M6", 122.384, 81.897], ["M6", 133.184, 81.897], ["M6", 143.984, 81.897], ["M6", 154.784, 81.897], ["M6", 165.584, 81.897], ["M6", 176.384, 81.897], ["M6", 187.184, 81.897], ["M6", 197.984, 81.897], ["M6", 208.784, 81.897], ["M6", 3.584, 87.297], ["M6", 14.384, 87.297], ["M6", 25.184, 87.297], ["M6", 35.984, 87.297], ["M6", 46.784, 87.297], ["M6", 57.584, 87.297], ["M6", 68.384, 87.297], ["M6", 79.184, 87.297], ["M6", 89.984, 87.297], ["M6", 100.784, 87.297], ["M6", 111.584, 87.297], ["M6", 122.384, 87.297], ["M6", 133.184, 87.297], ["M6", 143.984, 87.297], ["M6", 154.784, 87.297], ["M6", 165.584, 87.297], ["M6", 176.384, 87.297], ["M6", 187.184, 87.297], ["M6", 197.984, 87.297], ["M6", 208.784, 87.297], ["M6", 3.584, 92.697], ["M6", 14.384, 92.697], ["M6", 25.184, 92.697], ["M6", 35.984, 92.697], ["M6", 46.784, 92.697], ["M6", 57.584, 92.697], ["M6", 68.384, 92.697], ["M6", 79.184, 92.697], ["M6", 89.984, 92.697], ["M6", 100.784, 92.697], ["M6", 111.584, 92.697], ["M6", 122.384, 92.697], ["M6", 133.184, 92.697], ["M6", 143.984, 92.697], ["M6", 154.784, 92.697], ["M6", 165.584, 92.697], ["M6", 176.384, 92.697], ["M6", 187.184, 92.697], ["M6", 197.984, 92.697], ["M6", 208.784, 92.697], ["M6", 3.584, 98.097], ["M6", 14.384, 98.097], ["M6", 25.184, 98.097], ["M6", 35.984, 98.097], ["M6", 46.784, 98.097], ["M6", 57.584, 98.097], ["M6", 68.384, 98.097], ["M6", 79.184, 98.097], ["M6", 89.984, 98.097], ["M6", 100.784, 98.097], ["M6", 111.584, 98.097], ["M6", 122.384, 98.097], ["M6", 133.184, 98.097], ["M6", 143.984, 98.097], ["M6", 154.784, 98.097], ["M6", 165.584, 98.097], ["M6", 176.384, 98.097], ["M6", 187.184, 98.097], ["M6", 197.984, 98.097], ["M6", 208.784, 98.097], ["M6", 3.584, 103.497], ["M6", 14.384, 103.497], ["M6", 25.184, 103.497], ["M6", 35.984, 103.497], ["M6", 46.784, 103.497], ["M6", 57.584, 103.497], ["M6", 68.384, 103.497], ["M6", 79.184, 103.497], ["M6", 89.984, 103.497], ["M6", 100.784, 103.497], ["M6", 111.584, 103.497], ["M6", 122.384, 103.497], ["M6", 133.184, 103.497], ["M6", 143.984, 103.497], ["M6", 154.784, 103.497], ["M6", 165.584, 103.497], ["M6", 176.384, 103.497], ["M6", 187.184, 103.497], ["M6", 197.984, 103.497], ["M6", 208.784, 103.497], ["M6", 3.584, 108.897], ["M6", 14.384, 108.897], ["M6", 25.184, 108.897], ["M6", 35.984, 108.897], ["M6", 46.784, 108.897], ["M6", 57.584, 108.897], ["M6", 68.384, 108.897], ["M6", 79.184, 108.897], ["M6", 89.984, 108.897], ["M6", 100.784, 108.897], ["M6", 111.584, 108.897], ["M6", 122.384, 108.897], ["M6", 133.184, 108.897], ["M6", 143.984, 108.897], ["M6", 154.784, 108.897], ["M6", 165.584, 108.897], ["M6", 176.384, 108.897], ["M6", 187.184, 108.897], ["M6", 197.984, 108.897], ["M6", 208.784, 108.897], ["M6", 3.584, 114.297], ["M6", 14.384, 114.297], ["M6", 25.184, 114.297], ["M6", 35.984, 114.297], ["M6", 46.784, 114.297], ["M6", 57.584, 114.297], ["M6", 68.384, 114.297], ["M6", 79.184, 114.297], ["M6", 89.984, 114.297], ["M6", 100.784, 114.297], ["M6", 111.584, 114.297], ["M6", 122.384, 114.297], ["M6", 133.184, 114.297], ["M6", 143.984, 114.297], ["M6", 154.784, 114.297], ["M6", 165.584, 114.297], ["M6", 176.384, 114.297], ["M6", 187.184, 114.297], ["M6", 197.984, 114.297], ["M6", 208.784, 114.297], ["M6", 3.584, 119.697], ["M6", 14.384, 119.697], ["M6", 25.184, 119.697], ["M6", 35.984, 119.697], ["M6", 46.784, 119.697], ["M6", 57.584, 119.697], ["M6", 68.384, 119.697], ["M6", 79.184, 119.697], ["M6", 89.984, 119.697], ["M6", 100.784, 119.697], ["M6", 111.584, 119.697], ["M6", 122.384, 119.697], ["M6", 133.184, 119.697], ["M6", 143.984, 119.697], ["M6", 154.784, 119.697], ["M6", 165.584, 119.697], ["M6", 176.384, 119.697], ["M6", 187.184, 119.697], ["M6", 197.984, 119.697], ["M6", 208.784, 119.697], ["M6", 3.584, 125.097], ["M6", 14.384, 125.097], ["M6", 25.184, 125.097], ["M6", 35.984, 125.097], ["M6", 46.784, 125.097], ["M6", 57.584, 125.097], ["M6", 68.384, 125.097], ["M6", 79.184, 125.097], ["M6", 89.984, 125.097], ["M6", 100.784, 125.097], ["M6", 111.584, 125.097], ["M6", 122.384, 125.097], ["M6", 133.184, 125.097], ["M6", 143.984, 125.097], ["M6", 154.784, 125.097], ["M6", 165.584, 125.097], ["M6", 176.384, 125.097], ["M6", 187.184, 125.097], ["M6", 197.984, 125.097], ["M6", 208.784, 125.097], ["M6", 3.584, 130.497], ["M6", 14.384, 130.497], ["M6", 25.184, 130.497], ["M6", 35.984, 130.497], ["M6", 46.784, 130.497], ["M6", 57.584, 130.497], ["M6", 68.384, 130.497], ["M6", 79.184, 130.497], ["M6", 89.984, 130.497], ["M6", 100.784, 130.497], ["M6", 111.584, 130.497], ["M6", 122.384, 130.497], ["M6", 133.184, 130.497], ["M6", 143.984, 130.497], ["M6", 154.784, 130.497], ["M6", 165.584, 130.497], ["M6", 176.384, 130.497], ["M6", 187.184, 130.497], ["M6", 197.984, 130.497], ["M6", 208.784, 130.497], ["M6", 3.584, 135.897], ["M6", 14.384, 135.897], ["M6", 25.184, 135.897], ["M6", 35.984, 135.897], ["M6", 46.784, 135.897], ["M6", 57.584, 135.897], ["M6", 68.384, 135.897], ["M6", 79.184, 135.897], ["M6", 89.984, 135.897], ["M6", 100.784, 135.897], ["M6", 111.584, 135.897], ["M6", 122.384, 135.897], ["M6", 133.184, 135.897], ["M6", 143.984, 135.897], ["M6", 154.784, 135.897], ["M6", 165.584, 135.897], ["M6", 176.384, 135.897], ["M6", 187.184, 135.897], ["M6", 197.984, 135.897], ["M6", 208.784, 135.897], ["M6", 3.584, 141.297], ["M6", 14.384, 141.297], ["M6", 25.184, 141.297], ["M6", 35.984, 141.297], ["M6", 46.784, 141.297], ["M6", 57.584, 141.297], ["M6", 68.384, 141.297], ["M6", 79.184, 141.297], ["M6", 89.984, 141.297], ["M6", 100.784, 141.297], ["M6", 111.584, 141.297], ["M6", 122.384, 141.297], ["M6", 133.184, 141.297], ["M6", 143.984, 141.297], ["M6", 154.784, 141.297], ["M6", 165.584, 141.297], ["M6", 176.384, 141.297], ["M6", 187.184, 141.297], ["M6", 197.984, 141.297], ["M6", 208.784, 141.297], ["M6", 3.584, 146.697], ["M6", 14.384, 146.697], ["M6", 25.184, 146.697], ["M6", 35.984, 146.697], ["M6", 46.784, 146.697], ["M6", 57.584, 146.697], ["M6", 68.384, 146.697], ["M6", 79.184, 146.697], ["M6", 89.984, 146.697], ["M6", 100.784, 146.697], ["M6", 111.584, 146.697], ["M6", 122.384, 146.697], ["M6", 133.184, 146.697], ["M6", 143.984, 146.697], ["M6", 154.784, 146.697], ["M6", 165.584, 146.697], ["M6", 176.384, 146.697], ["M6", 187.184, 146.697], ["M6", 197.984, 146.697], ["M6", 208.784, 146.697], ["M6", 3.584, 152.097], ["M6", 14.384, 152.097], ["M6", 25.184, 152.097], ["M6", 35.984, 152.097], ["M6", 46.784, 152.097], ["M6", 57.584, 152.097], ["M6", 68.384, 152.097], ["M6", 79.184, 152.097], ["M6", 89.984, 152.097], ["M6", 100.784, 152.097], ["M6", 111.584, 152.097], ["M6", 122.384, 152.097], ["M6", 133.184, 152.097], ["M6", 143.984, 152.097], ["M6", 154.784, 152.097], ["M6", 165.584, 152.097], ["M6", 176.384, 152.097], ["M6", 187.184, 152.097], ["M6", 197.984, 152.097], ["M6", 208.784, 152.097], ["M6", 3.584, 157.497], ["M6", 14.384, 157.497], ["M6", 25.184, 157.497], ["M6", 35.984, 157.497], ["M6", 46.784, 157.497], ["M6", 57.584, 157.497], ["M6", 68.384, 157.497], ["M6", 79.184, 157.497], ["M6", 89.984, 157.497], ["M6", 100.784, 157.497], ["M6", 111.584, 157.497], ["M6", 122.384, 157.497], ["M6", 133.184, 157.497], ["M6", 143.984, 157.497], ["M6", 154.784, 157.497], ["M6", 165.584, 157.497], ["M6", 176.384, 157.497], ["M6", 187.184, 157.497], ["M6", 197.984, 157.497], ["M6", 208.784, 157.497], ["M6", 3.584, 162.897], ["M6", 14.384, 162.897], ["M6", 25.184, 162.897], ["M6", 35.984, 162.897], ["M6", 46.784, 162.897], ["M6", 57.584, 162.897], ["M6", 68.384, 162.897], ["M6", 79.184, 162.897], ["M6", 89.984, 162.897], ["M6", 100.784, 162.897], ["M6", 111.584, 162.897], ["M6", 122.384, 162.897], ["M6", 133.184, 162.897], ["M6", 143.984, 162.897], ["M6", 154.784, 162.897], ["M6", 165.584, 162.897], ["M6", 176.384, 162.897], ["M6", 187.184, 162.897], ["M6", 197.984, 162.897], ["M6", 208.784, 162.897], ["M6", 3.584, 168.297], ["M6", 14.384, 168.297], ["M6", 25.184, 168.297], ["M6", 35.984, 168.297], ["M6", 46.784, 168.297], ["M6", 57.584, 168.297], ["M6", 68.384, 168.297], ["M6", 79.184, 168.297], ["M6", 89.984, 168.297], ["M6", 100.784, 168.297], ["M6", 111.584, 168.297], ["M6", 122.384, 168.297], ["M6", 133.184, 168.297], ["M6", 143.984, 168.297], ["M6", 154.784, 168.297], ["M6", 165.584, 168.297], ["M6", 176.384, 168.297], ["M6", 187.184, 168.297], ["M6", 197.984, 168.297], ["M6", 208.784, 168.297], ["M6", 3.584, 173.697], ["M6", 14.384, 173.697], ["M6", 25.184, 173.697], ["M6", 35.984, 173.697], ["M6", 46.784, 173.697], ["M6", 57.584, 173.697], ["M6", 68.384, 173.697], ["M6", 79.184, 173.697], ["M6", 89.984, 173.697], ["M6", 100.784, 173.697], ["M6", 111.584, 173.697], ["M6", 122.384, 173.697], ["M6", 133.184, 173.697], ["M6", 143.984, 173.697], ["M6", 154.784, 173.697], ["M6", 165.584, 173.697], ["M6", 176.384, 173.697], ["M6", 187.184, 173.697], ["M6", 197.984, 173.697], ["M6", 208.784, 173.697], ["M6", 3.584, 179.097], ["M6", 14.384, 179.097], ["M6", 25.184, 179.097], ["M6", 35.984, 179.097], ["M6", 46.784, 179.097], ["M6", 57.584, 179.097], ["M6", 68.384, 179.097], ["M6", 79.184, 179.097], ["M6", 89.984, 179.097], ["M6", 100.784, 179.097], ["M6", 111.584, 179.097], ["M6", 122.384, 179.097], ["M6", 133.184, 179.097], ["M6", 143.984, 179.097], ["M6", 154.784, 179.097], ["M6", 165.584, 179.097], ["M6", 176.384, 179.097], ["M6", 187.184, 179.097], ["M6", 197.984, 179.097], ["M6", 208.784, 179.097], ["M6", 3.584, 184.497], ["M6", 14.384, 184.497], ["M6", 25.184, 184.497], ["M6", 35.984, 184.497], ["M6", 46.784, 184.497], ["M6", 57.584, 184.497], ["M6", 68.384, 184.497], ["M6", 79.184, 184.497], ["M6", 89.984, 184.497], ["M6", 100.784, 184.497], ["M6", 111.584, 184.497], ["M6", 122.384, 184.497], ["M6", 133.184, 184.497], ["M6", 143.984, 184.497], ["M6", 154.784, 184.497], ["M6", 165.584, 184.497], ["M6", 176.384, 184.497], ["M6", 187.184, 184.497], ["M6", 197.984, 184.497], ["M6", 208.784, 184.497], ["M6", 3.584, 189.897], ["M6", 14.384, 189.897], ["M6", 25.184, 189.897], ["M6", 35.984, 189.897], ["M6", 46.784, 189.897], ["M6", 57.584, 189.897], ["M6", 68.384, 189.897], ["M6", 79.184, 189.897], ["M6", 89.984, 189.897], ["M6", 100.784, 189.897], ["M6", 111.584, 189.897], ["M6", 122.384, 189.897], ["M6", 133.184, 189.897], ["M6", 143.984, 189.897], ["M6", 154.784, 189.897], ["M6", 165.584, 189.897], ["M6", 176.384, 189.897], ["M6", 187.184, 189.897], ["M6", 197.984, 189.897], ["M6", 208.784, 189.897]]
sources.VSS = [["M6", 2.720, 0.513], ["M6", 13.520, 0.513], ["M6", 24.320, 0.513], ["M6", 35.120, 0.513], ["M6", 45.920, 0.513], ["M6", 56.720, 0.513], ["M6", 67.520, 0.513], ["M6", 78.320, 0.513], ["M6", 89.120, 0.513], ["M6", 99.920, 0.513], ["M6", 110.720, 0.513], ["M6", 121.520, 0.513], ["M6", 132.320, 0.513], ["M6", 143.120, 0.513], ["M6", 153.920, 0.513], ["M6", 164.720, 0.513], ["M6", 175.520, 0.513], ["M6", 186.320, 0.513], ["M6", 197.120, 0.513], ["M6", 207.920, 0.513], ["M6", 2.720, 5.913], ["M6", 13.520, 5.913], ["M6", 24.320, 5.913], ["M6", 35.120, 5.913], ["M6", 45.920, 5.913], ["M6", 56.720, 5.913], ["M6", 67.520, 5.913], ["M6", 78.320, 5.913], ["M6", 89.120, 5.913], ["M6", 99.920, 5.913], ["M6", 110.720, 5.913], ["M6", 121.520, 5.913], ["M6", 132.320, 5.913], ["M6", 143.120, 5.913], ["M6", 153.920, 5.913], ["M6", 164.720, 5.913], ["M6", 175.520, 5.913], ["M6", 186.320, 5.913], ["M6", 197.120, 5.913], ["M6", 207.920, 5.913], ["M6", 2.720, 11.313], ["M6", 13.520, 11.313], ["M6", 24.320, 11.313], ["M6", 35.120, 11.313], ["M6", 45.920, 11.313], ["M6", 56.720, 11.313], ["M6", 67.520, 11.313], ["M6", 78.320, 11.313], ["M6", 89.120, 11.313], ["M6", 99.920, 11.313], ["M6", 110.720, 11.313], ["M6", 121.520, 11.313], ["M6", 132.320, 11.313], ["M6", 143.120, 11.313], ["M6", 153.920, 11.313], ["M6", 164.720, 11.313], ["M6", 175.520, 11.313], ["M6", 186.320, 11.313], ["M6", 197.120, 11.313], ["M6", 207.920, 11.313], ["M6", 2.720, 16.713], ["M6", 13.520, 16.713], ["M6", 24.320, 16.713], ["M6", 35.120, 16.713], ["M6", 45.920, 16.713], ["M6", 56.720, 16.713], ["M6", 67.520, 16.713], ["M6", 78.320, 16.713], ["M6", 89.120, 16.713], ["M6", 99.920, 16.713], ["M6", 110.720, 16.713], ["M6", 121.520, 16.713], ["M6", 132.320, 16.713], ["M6", 143.120, 16.713], ["M6", 153.920, 16.713], ["M6", 164.720, 16.713], ["M6", 175.520, 16.713], ["M6", 186.320, 16.713], ["M6", 197.120, 16.713], ["M6", 207.920, 16.713], ["M6", 2.720, 22.113], ["M6", 13.520, 22.113], ["M6", 24.320, 22.113], ["M6", 35.120, 22.113], ["M6", 45.920, 22.113], ["M6", 56.720, 22.113], ["M6", 67.520, 22.113], ["M6", 78.320, 22.113], ["M6", 89.120, 22.113], ["M6", 99.920, 22.113], ["M6", 110.720, 22.113], ["M6", 121.520, 22.113], ["M6", 132.320, 22.113], ["M6", 143.120, 22.113], ["M6", 153.920, 22.113], ["M6", 164.720, 22.113], ["M6", 175.520, 22.113], ["M6", 186.320, 22.113], ["M6", 197.120, 22.113], ["M6", 207.920, 22.113], ["M6", 2.720, 27.513], ["M6", 13.520, 27.513], ["M6", 24.320, 27.513], ["M6", 35.120, 27.513], ["M6", 45.920, 27.513], ["M6", 56.720, 27.513], ["M6", 67.520, 27.513], ["M6", 78.320, 27.513], ["M6", 89.120, 27.513], ["M6", 99.920, 27.513], ["M6", 110.720, 27.513], ["M6", 121.520, 27.513], ["M6", 132.320, 27.513], ["M6", 143.120, 27.513], ["M6", 153.920, 27.513], ["M6", 164.720, 27.513], ["M6", 175.520, 27.513], ["M6", 186.320, 27.513], ["M6", 197.120, 27.513], ["M6", 207.920, 27.513], ["M6", 2.720, 32.913], ["M6", 13.520, 32.913], ["M6", 24.320, 32.913], ["M6", 35.120, 32.913], ["M6", 45.920, 32.913], ["M6", 56.720, 32.913], ["M6", 67.520, 32.913], ["M6", 78.320, 32.913], ["M6", 89.120, 32.913], ["M6", 99.920, 32.913], ["M6", 110.720, 32.913], ["M6", 121.520, 32.913], ["M6", 132.320, 32.913], ["M6", 143.120, 32.913], ["M6", 153.920, 32.913], ["M6", 164.720, 32.913], ["M6", 175.520, 32.913], ["M6", 186.320, 32.913], ["M6", 197.120, 32.913], ["M6", 207.920, 32.913], ["M6", 2.720, 38.313], ["M6", 13.520, 38.313], ["M6", 24.320, 38.313], ["M6", 35.120, 38.313], ["M6", 45.920, 38.313], ["M6", 56.720, 38.313], ["M6", 67.520, 38.313], ["M6", 78.320, 38.313], ["M6", 89.120, 38.313], ["M6", 99.920, 38.313], ["M6", 110.720, 38.313], ["M6", 121.520, 38.313], ["M6", 132.320, 38.313], ["M6", 143.120, 38.313], ["M6", 153.920, 38.313], ["M6", 164.720, 38.313], ["M6", 175.520, 38.313], ["M6", 186.320, 38.313], ["M6", 197.120, 38.313], ["M6", 207.920, 38.313], ["M6", 2.720, 43.713], ["M6", 13.520, 43.713], ["M6", 24.320, 43.713], ["M6", 35.120, 43.713], ["M6", 45.920, 43.713], ["M6", 56.720, 43.713], ["M6", 67.520, 43.713], ["M6", 78.320, 43.713], ["M6", 89.120, 43.713], ["M6", 99.920, 43.713], ["M6", 110.720, 43.713], ["M6", 121.520, 43.713], ["M6", 132.320, 43.713], ["M6", 143.120, 43.713], ["M6", 153.920, 43.713], ["M6", 164.720, 43.713], ["M6", 175.520, 43.713], ["M6", 186.320, 43.713], ["M6", 197.120, 43.713], ["M6", 207.920, 43.713], ["M6", 2.720, 49.113], ["M6", 13.520, 49.113], ["M6", 24.320, 49.113], ["M6", 35.120, 49.113], ["M6", 45.920, 49.113], ["M6", 56.720, 49.113], ["M6", 67.520, 49.113], ["M6", 78.320, 49.113], ["M6", 89.120, 49.113], ["M6", 99.920, 49.113], ["M6", 110.720, 49.113], ["M6", 121.520, 49.113], ["M6", 132.320, 49.113], ["M6", 143.120, 49.113], ["M6", 153.920, 49.113], ["M6", 164.720, 49.113], ["M6", 175.520, 49.113], ["M6", 186.320, 49.113], ["M6", 197.120, 49.113], ["M6", 207.920, 49.113], ["M6", 2.720, 54.513], ["M6", 13.520, 54.513], ["M6", 24.320, 54.513], ["M6", 35.120, 54.513], ["M6", 45.920, 54.513], ["M6", 56.720, 54.513], ["M6", 67.520, 54.513], ["M6", 78.320, 54.513], ["M6", 89.120, 54.513], ["M6", 99.920, 54.513], ["M6", 110.720, 54.513], ["M6", 121.520, 54.513], ["M6", 132.320, 54.513], ["M6", 143.120, 54.513], ["M6", 153.920, 54.513], ["M6", 164.720, 54.513], ["M6", 175.520, 54.513], ["M6", 186.320, 54.513], ["M6", 197.120, 54.513], ["M6", 207.920, 54.513], ["M6", 2.720, 59.913], ["M6", 13.520, 59.913], ["M6", 24.320, 59.913], ["M6", 35.120, 59.913], ["M6", 45.920, 59.913], ["M6", 56.720, 59.913], ["M6", 67.520, 59.913], ["M6", 78.320, 59.913], ["M6", 89.120, 59.913], ["M6", 99.920, 59.913], ["M6", 110.720, 59.913], ["M6", 121.520, 59.913], ["M6", 132.320, 59.913], ["M6", 143.120, 59.913], ["M6", 153.920, 59.913], ["M6", 164.720, 59.913], ["M6", 175.520, 59.913], ["M6", 186.320, 59.913], ["M6", 197.120, 59.913], ["M6", 207.920, 59.913], ["M6", 2.720, 65.313], ["M6", 13.520, 65.313], ["M6", 24.320, 65.313], ["M6", 35.120, 65.313], ["M6", 45.920, 65.313], ["M6", 56.720, 65.313], ["M6", 67.520, 65.313], ["M6", 78.320, 65.313], ["M6", 89.120, 65.313], ["M6", 99.920, 65.313], ["M6", 110.720, 65.313], ["M6", 121.520, 65.313], ["M6", 132.320, 65.313], ["M6", 143.120, 65.313], ["M6", 153.920, 65.313], ["M6", 164.720, 65.313], ["M6", 175.520, 65.313], ["M6", 186.320, 65.313], ["M6", 197.120, 65.313], ["M6", 207.920, 65.313], ["M6", 2.720, 70.713], ["M6", 13.520, 70.713], ["M6", 24.320, 70.713], ["M6", 35.120, 70.713], ["M6", 45.920, 70.713], ["M6", 56.720, 70.713], ["M6", 67.520, 70.713], ["M6", 78.320, 70.713], ["M6", 89.120, 70.713], ["M6", 99.920, 70.713], ["M6", 110.720, 70.713], ["M6", 121.520, 70.713], ["M6", 132.320, 70.713], ["M6", 143.120, 70.713], ["M6", 153.920, 70.713], ["M6", 164.720, 70.713], ["M6", 175.520, 70.713], ["M6", 186.320, 70.713], ["M6", 197.120, 70.713], ["M6", 207.920, 70.713], ["M6", 2.720, 76.113], ["M6", 13.520, 76.113], ["M6", 24.320, 76.113], ["M6", 35.120, 76.113], ["M6", 45.920, 76.113], ["M6", 56.720, 76.113], ["M6", 67.520, 76.113], ["M6", 78.320, 76.113], ["M6", 89.120, 76.113], ["M6", 99.920, 76.113], ["M6", 110.720, 76.113], ["M6", 121.520, 76.113], ["M6", 132.320, 76.113], ["M6", 143.120, 76.113], ["M6", 153.920, 76.113], ["M6", 164.720, 76.113], ["M6", 175.520, 76.113], ["M6", 186.320, 76.113], ["M6", 197.120, 76.113], ["M6", 207.920, 76.113], ["M6", 2.720, 81.513], ["M6", 13.520, 81.513], ["M6", 24.320, 81.513], ["M6", 35.120, 81.513], ["M6", 45.920, 81.513], ["M6", 56.720, 81.513], ["M6", 67.520, 81.513], ["M6", 78.320, 81.513], ["M6", 89.120, 81.513], ["M6", 99.920, 81.513], ["M6", 110.720, 81.513], ["M6", 121.520, 81.513], ["M6", 132.320, 81.513], ["M6", 143.120, 81.513], ["M6", 153.920, 81.513], ["M6", 164.720, 81.513], ["M6", 175.520, 81.513], ["M6", 186.320, 81.513], ["M6", 197.120, 81.513], ["M6", 207.920, 81.513], ["M6", 2.720, 86.913], ["M6", 13.520, 86.913], ["M6", 24.320, 86.913], ["M6", 35.120, 86.913], ["M6", 45.920, 86.913], ["M6", 56.720, 86.913], ["M6", 67.520, 86.913], ["M6", 78.320, 86.913], ["M6", 89.120, 86.913], ["M6", 99.920, 86.913], ["M6", 110.720, 86.913], ["M6", 121.520, 86.913], ["M6", 132.320, 86.913], ["M6", 143.120, 86.913], ["M6", 153.920, 86.913], ["M6", 164.720, 86.913], ["M6", 175.520, 86.913], ["M6", 186.320, 86.913], ["M6", 197.120, 86.913], ["M6", 207.920, 86.913], ["M6", 2.720, 92.313], ["M6", 13.520, 92.313], ["M6", 24.320, 92.313], ["M6", 35.120, 92.313], ["M6", 45.920, 92.313], ["M6", 56.720, 92.313], ["M6", 67.520, 92.313], ["M6", 78.320, 92.313], ["M6", 89.120, 92.313], ["M6", 99.920, 92.313], ["M6", 110.720, 92.313], ["M6", 121.520, 92.313], ["M6", 132.320, 92.313], ["M6", 143.120, 92.313], ["M6", 153.920, 92.313], ["M6", 164.720, 92.313], ["M6", 175.520, 92.313], ["M6", 186.320, 92.313], ["M6", 197.120, 92.313], ["M6", 207.920, 92.313], ["M6", 2.720, 97.713], ["M6", 13.520, 97.713], ["M6", 24.320, 97.713], ["M6", 35.120, 97.713], ["M6", 45.920, 97.713], ["M6", 56.720, 97.713], ["M6", 67.520, 97.713], ["M6", 78.320, 97.713], ["M6", 89.120, 97.713], ["M6", 99.920, 97.713], ["M6", 110.720, 97.713], ["M6", 121.520, 97.713], ["M6", 132.320, 97.713], ["M6", 143.120, 97.713], ["M6", 153.920, 97.713], ["M6", 164.720, 97.713], ["M6", 175.520, 97.713], ["M6", 186.320, 97.713], ["M6", 197.120, 97.713], ["M6", 207.920, 97.713], ["M6", 2.720, 103.113], ["M6", 13.520, 103.113], ["M6", 24.320, 103.113], ["M6", 35.120, 103.113], ["M6", 45.920, 103.113], ["M6", 56.720, 103.113], ["M6", 67.520, 103.113], ["M6", 78.320, 103.113], ["M6", 89.120, 103.113], ["M6", 99.920, 103.113], ["M6", 110.720, 103.113], ["M6", 121.520, 103.113], ["M6", 132.320, 103.113], ["M6", 143.120, 103.113], ["M6", 153.920, 103.113], ["M6", 164.720, 103.113], ["M6", 175.520, 103.113], ["M6", 186.320, 103.113], ["M6", 197.120, 103.113], ["M6", 207.920, 103.113], ["M6", 2.720, 108.513], ["M6", 13.520, 108.513], ["M6", 24.320, 108.513], ["M6", 35.120, 108.513], ["M6", 45.920, 108.513], ["M6", 56.720, 108.513], ["M6", 67.520, 108.513], ["M6", 78.320, 108.513], ["M6", 89.120, 108.513], ["M6", 99.920, 108.513], ["M6", 110.720, 108.513], ["M6", 121.520, 108.513], ["M6", 132.320, 108.513], ["M6", 143.120, 108.513], ["M6", 153.920, 108.513], ["M6", 164.720, 108.513], ["M6", 175.520, 108.513], ["M6", 186.320, 108.513], ["M6", 197.120, 108.513], ["M6", 207.920, 108.513], ["M6", 2.720, 113.913], ["M6", 13.520, 113.913], ["M6", 24.320, 113.913], ["M6", 35.120, 113.913], ["M6", 45.920, 113.913], ["M6", 56.720, 113.913], ["M6", 67.520, 113.913], ["M6", 78.320, 113.913], ["M6", 89.120, 113.913], ["M6", 99.920, 113.913], ["M6", 110.720, 113.913], ["M6", 121.520, 113.913], ["M6", 132.320, 113.913], ["M6", 143.120, 113.913], ["M6", 153.920, 113.913], ["M6", 164.720, 113.913], ["M6", 175.520, 113.913], ["M6", 186.320, 113.913], ["M6", 197.120, 113.913], ["M6", 207.920, 113.913], ["M6", 2.720, 119.313], ["M6", 13.520, 119.313], ["M6", 24.320, 119.313], ["M6", 35.120, 119.313], ["M6", 45.920, 119.313], ["M6", 56.720, 119.313], ["M6", 67.520, 119.313], ["M6", 78.320, 119.313], ["M6", 89.120, 119.313], ["M6", 99.920, 119.313], ["M6", 110.720, 119.313], ["M6", 121.520, 119.313], ["M6", 132.320, 119.313], ["M6", 143.120, 119.313], ["M6", 153.920, 119.313], ["M6", 164.720, 119.313], ["M6", 175.520, 119.313], ["M6", 186.320, 119.313], ["M6", 197.120, 119.313], ["M6", 207.920, 119.313], ["M6", 2.720, 124.713], ["M6", 13.520, 124.713], ["M6", 24.320, 124.713], ["M6", 35.120, 124.713], ["M6", 45.920, 124.713], ["M6", 56.720, 124.713], ["M6", 67.520, 124.713], ["M6", 78.320, 124.713], ["M6", 89.120, 124.713], ["M6", 99.920, 124.713], ["M6", 110.720, 124.713], ["M6", 121.520, 124.713], ["M6", 132.320, 124.713], ["M6", 143.120, 124.713], ["M6", 153.920, 124.713], ["M6", 164.720, 124.713], ["M6", 175.520, 124.713], ["M6", 186.320, 124.713], ["M6", 197.120, 124.713], ["M6", 207.920, 124.713], ["M6", 2.720, 130.113], ["M6", 13.520, 130.113], ["M6", 24.320, 130.113], ["M6", 35.120, 130.113], ["M6", 45.920, 130.113], ["M6", 56.720, 130.113], ["M6", 67.520, 130.113], ["M6", 78.320, 130.113], ["M6", 89.120, 130.113], ["M6", 99.920, 130.113], ["M6", 110.720, 130.113], ["M6", 121.520, 130.113], ["M6", 132.320, 130.113], ["M6", 143.120, 130.113], ["M6", 153.920, 130.113], ["M6", 164.720, 130.113], ["M6", 175.520, 130.113], ["M6", 186.320, 130.113], ["M6", 197.120, 130.113], ["M6", 207.920, 130.113], ["M6", 2.720, 135.513], ["M6", 13.520, 135.513], ["M6", 24.320, 135.513], ["M6", 35.120, 135.513], ["M6", 45.920, 135.513], ["M6", 56.720, 135.513], ["M6", 67.520, 135.513], ["M6", 78.320, 135.513], ["M6", 89.120, 135.513], ["M6", 99.920, 135.513], ["M6", 110.720, 135.513], ["M6", 121.520, 135.513], ["M6", 132.320, 135.513], ["M6", 143.120, 135.513], ["M6", 153.920, 135.513], ["M6", 164.720, 135.513], ["M6", 175.520, 135.513], ["M6", 186.320, 135.513], ["M6", 197.120, 135.513], ["M6", 207.920, 135.513], ["M6", 2.720, 140.913], ["M6", 13.520, 140.913], ["M6", 24.320, 140.913], ["M6", 35.120, 140.913], ["M6", 45.920, 140.913], ["M6", 56.720, 140.913], ["M6", 67.520, 140.913], ["M6", 78.320, 140.913], ["M6", 89.120, 140.913], ["M6", 99.920, 140.913], ["M6", 110.720, 140.913], ["M6", 121.520, 140.913], ["M6", 132.320, 140.913], ["M6", 143.120, 140.913], ["M6", 153.920, 140.913], ["M6", 164.720, 140.913], ["M6", 175.520, 140.913], ["M6", 186.320, 140.913], ["M6", 197.120, 140.913], ["M6", 207.920, 140.913], ["M6", 2.720, 146.313], ["M6", 13.520, 146.313], ["M6", 24.320, 146.313], ["M6", 35.120, 146.313], ["M6", 45.920, 146.313], ["M6", 56.720, 146.313], ["M6", 67.520, 146.313], ["M6", 78.320, 146.313], ["M6", 89.120, 146.313], ["M6", 99.920, 146.313], ["M6", 110.720, 146.313], ["M6", 121.520, 146.313], ["M6", 132.320, 146.313], ["M6", 143.120, 146.313], ["M6", 153.920, 146.313], ["M6", 164.720, 146.313], ["M6", 175.520, 146.313], ["M6", 186.320, 146.313], ["M6", 197.120, 146.313], ["M6", 207.920, 146.313], ["M6", 2.720, 151.713], ["M6", 13.520, 151.713], ["M6", 24.320, 151.713], ["M6", 35.120, 151.713], ["M6", 45.920, 151.713], ["M6", 56.720, 151.713], ["M6", 67.520, 151.713], ["M6", 78.320, 151.713], ["M6", 89.120, 151.713], ["M6", 99.920, 151.713], ["M6", 110.720, 151.713], ["M6", 121.520, 151.713], ["M6", 132.320, 151.713], ["M6", 143.120, 151.713], ["M6", 153.920, 151.713], ["M6", 164.720, 151.713], ["M6", 175.520, 151.713], ["M6", 186.320, 151.713], ["M6", 197.120, 151.713], ["M6", 207.920, 151.713], ["M6", 2.720, 157.113], ["M6", 13.520, 157.113], ["M6", 24.320, 157.113], ["M6", 35.120, 157.113], ["M6", 45.920, 157.113], ["M6", 56.720, 157.113], ["M6", 67.520, 157.113], ["M6", 78.320, 157.113], ["M6", 89.120, 157.113], ["M6", 99.920, 157.113], ["M6", 110.720, 157.113], ["M6", 121.520, 157.113], ["M6", 132.320, 157.113], ["M6", 143.120, 157.113], ["M6", 153.920, 157.113], ["M6", 164.720, 157.113], ["M6", 175.520, 157.113], ["M6", 186.320, 157.113], ["M6", 197.120, 157.113], ["M6", 207.920, 157.113], ["M6", 2.720, 162.513], ["M6", 13.520, 162.513], ["M6", 24.320, 162.513], ["M6", 35.120, 162.513], ["M6", 45.920, 162.513], ["M6", 56.720, 162.513], ["M6", 67.520, 162.513], ["M6", 78.320, 162.513], ["M6", 89.120, 162.513], ["M6", 99.920, 162.513], ["M6", 110.720, 162.513], ["M6", 121.520, 162.513], ["M6", 132.320, 162.513], ["M6", 143.120, 162.513], ["M6", 153.920, 162.513], ["M6", 164.720, 162.513], ["M6", 175.520, 162.513], ["M6", 186.320, 162.513], ["M6", 197.120, 162.513], ["M6", 207.920, 162.513], ["M6", 2.720, 167.913], ["M6", 13.520, 167.913], ["M6", 24.320, 167.913], ["M6", 35.120, 167.913], ["M6", 45.920, 167.913], ["M6", 56.720, 167.913], ["M6", 67.520, 167.913], ["M6", 78.320, 167.913], ["M6", 89.120, 167.913], ["M6", 99.920, 167.913], ["M6", 110.720, 167.913], ["M6", 121.520, 167.913], ["M6", 132.320, 167.913], ["M6", 143.120, 167.913], ["M6", 153.920, 167.913], ["M6", 164.720, 167.913], ["M6", 175.520, 167.913], ["M6", 186.320, 167.913], ["M6", 197.120, 167.913], ["M6", 207.920, 167.913], ["M6", 2.720, 173.313], ["M6", 13.520, 173.313], ["M6", 24.320, 173.313], ["M6", 35.120, 173.313], ["M6", 45.920, 173.313], ["M6", 56.720, 173.313], ["M6", 67.520, 173.313], ["M6", 78.320, 173.313], ["M6", 89.120, 173.313], ["M6", 99.920, 173.313], ["M6", 110.720, 173.313], ["M6", 121.520, 173.313], ["M6", 132.320, 173.313], ["M6", 143.120, 173.313], ["M6", 153.920, 173.313], ["M6", 164.720, 173.313], ["M6", 175.520, 173.313], ["M6", 186.320, 173.313], ["M6", 197.120, 173.313], ["M6", 207.920, 173.313], ["M6", 2.720, 178.713], ["M6", 13.520, 178.713], ["M6", 24.320, 178.713], ["M6", 35.120, 178.713], ["M6", 45.920, 178.713], ["M6", 56.720, 178.713], ["M6", 67.520, 178.713], ["M6", 78.320, 178.713], ["M6", 89.120, 178.713], ["M6", 99.920, 178.713], ["M6", 110.720, 178.713], ["M6", 121.520, 178.713], ["M6", 132.320, 178.713], ["M6", 143.120, 178.713], ["M6", 153.920, 178.713], ["M6", 164.720, 178.713], ["M6", 175.520, 178.713], ["M6", 186.320, 178.713], ["M6", 197.120, 178.713], ["M6", 207.920, 178.713], ["M6", 2.720, 184.113], ["M6", 13.520, 184.113], ["M6", 24.320, 184.113], ["M6", 35.120, 184.113], ["M6", 45.920, 184.113], ["M6", 56.720, 184.113], ["M6", 67.520, 184.113], ["M6", 78.320, 184.113], ["M6", 89.120, 184.113], ["M6", 99.920, 184.113], ["M6", 110.720, 184.113], ["M6", 121.520, 184.113], ["M6", 132.320, 184.113], ["M6", 143.120, 184.113], ["M6", 153.920, 184.113], ["M6", 164.720, 184.113], ["M6", 175.520, 184.113], ["M6", 186.320, 184.113], ["M6", 197.120, 184.113], ["M6", 207.920, 184.113], ["M6", 2.720, 189.513], ["M6", 13.520, 189.513], ["M6", 24.320, 189.513], ["M6", 35.120, 189.513], ["M6", 45.920, 189.513], ["M6", 56.720, 189.513], ["M6", 67.520, 189.513], ["M6", 78.320, 189.513], ["M6", 89.120, 189.513], ["M6", 99.920, 189.513], ["M6", 110.720, 189.513], ["M6", 121.520, 189.513], ["M6", 132.320, 189.513], ["M6", 143.120, 189.513], ["M6", 153.920, 189.513], ["M6", 164.720, 189.513], ["M6", 175.520, 189.513], ["M6", 186.320, 189.513], ["M6", 197.120, 189.513], ["M6", 207.920, 189.513]]
