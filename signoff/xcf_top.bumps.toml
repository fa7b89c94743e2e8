sources.VDD = [["M9", 13.368, 8.850], ["M9", 13.368, 38.850], ["M9", 13.368, 68.850], ["M9", 13.368, 98.850], ["M9", 13.368, 128.850], ["M9", 13.368, 158.850], ["M9", 13.368, 188.850], ["M9", 13.368, 218.850], ["M9", 13.368, 248.850], ["M9", 43.368, 8.850], ["M9", 43.368, 38.850], ["M9", 43.368, 68.850], ["M9", 43.368, 98.850], ["M9", 43.368, 128.850], ["M9", 43.368, 158.850], ["M9", 43.368, 188.850], ["M9", 43.368, 218.850], ["M9", 43.368, 248.850], ["M9", 73.368, 8.850], ["M9", 73.368, 38.850], ["M9", 73.368, 68.850], ["M9", 73.368, 98.850], ["M9", 73.368, 128.850], ["M9", 73.368, 158.850], ["M9", 73.368, 188.850], ["M9", 73.368, 218.850], ["M9", 73.368, 248.850], ["M9", 103.368, 8.850], ["M9", 103.368, 38.850], ["M9", 103.368, 68.850], ["M9", 103.368, 98.850], ["M9", 103.368, 128.850], ["M9", 103.368, 158.850], ["M9", 103.368, 188.850], ["M9", 103.368, 218.850], ["M9", 103.368, 248.850], ["M9", 133.368, 8.850], ["M9", 133.368, 38.850], ["M9", 133.368, 68.850], ["M9", 133.368, 98.850], ["M9", 133.368, 128.850], ["M9", 133.368, 158.850], ["M9", 133.368, 188.850], ["M9", 133.368, 218.850], ["M9", 133.368, 248.850], ["M9", 163.368, 8.850], ["M9", 163.368, 38.850], ["M9", 163.368, 68.850], ["M9", 163.368, 98.850], ["M9", 163.368, 128.850], ["M9", 163.368, 158.850], ["M9", 163.368, 188.850], ["M9", 163.368, 218.850], ["M9", 163.368, 248.850], ["M9", 193.368, 8.850], ["M9", 193.368, 38.850], ["M9", 193.368, 68.850], ["M9", 193.368, 98.850], ["M9", 193.368, 128.850], ["M9", 193.368, 158.850], ["M9", 193.368, 188.850], ["M9", 193.368, 218.850], ["M9", 193.368, 248.850], ["M9", 223.368, 8.850], ["M9", 223.368, 38.850], ["M9", 223.368, 68.850], ["M9", 223.368, 98.850], ["M9", 223.368, 128.850], ["M9", 223.368, 158.850], ["M9", 223.368, 188.850], ["M9", 223.368, 218.850], ["M9", 223.368, 248.850], ["M9", 253.368, 8.850], ["M9", 253.368, 38.850], ["M9", 253.368, 68.850], ["M9", 253.368, 98.850], ["M9", 253.368, 128.850], ["M9", 253.368, 158.850], ["M9", 253.368, 188.850], ["M9", 253.368, 218.850], ["M9", 253.368, 248.850], ["M9", 283.368, 8.850], ["M9", 283.368, 38.850], ["M9", 283.368, 68.850], ["M9", 283.368, 98.850], ["M9", 283.368, 128.850], ["M9", 283.368, 158.850], ["M9", 283.368, 188.850], ["M9", 283.368, 218.850], ["M9", 283.368, 248.850], ["M9", 313.368, 8.850], ["M9", 313.368, 38.850], ["M9", 313.368, 68.850], ["M9", 313.368, 98.850], ["M9", 313.368, 188.850], ["M9", 313.368, 218.850], ["M9", 313.368, 248.850], ["M9", 343.368, 8.850], ["M9", 343.368, 38.850], ["M9", 343.368, 68.850], ["M9", 343.368, 98.850], ["M9", 343.368, 188.850], ["M9", 343.368, 218.850], ["M9", 343.368, 248.850], ["M9", 373.368, 8.850], ["M9", 373.368, 38.850], ["M9", 373.368, 68.850], ["M9", 373.368, 98.850], ["M9", 373.368, 188.850], ["M9", 373.368, 218.850], ["M9", 373.368, 248.850], ["M9", 403.368, 8.850], ["M9", 403.368, 38.850], ["M9", 403.368, 68.850], ["M9", 403.368, 98.850], ["M9", 403.368, 128.850], ["M9", 403.368, 158.850], ["M9", 403.368, 188.850], ["M9", 403.368, 218.850], ["M9", 403.368, 248.850], ["M9", 433.368, 8.850], ["M9", 433.368, 38.850], ["M9", 433.368, 68.850], ["M9", 433.368, 98.850], ["M9", 433.368, 128.850], ["M9", 433.368, 158.850], ["M9", 433.368, 188.850], ["M9", 433.368, 218.850], ["M9", 433.368, 248.850], ["M9", 463.368, 8.850], ["M9", 463.368, 38.850], ["M9", 463.368, 68.850], ["M9", 463.368, 98.850], ["M9", 463.368, 128.850], ["M9", 463.368, 158.850], ["M9", 463.368, 188.850], ["M9", 463.368, 218.850], ["M9", 463.368, 248.850], ["M9", 493.368, 8.850], ["M9", 493.368, 38.850], ["M9", 493.368, 68.850], ["M9", 493.368, 98.850], ["M9", 493.368, 128.850], ["M9", 493.368, 158.850], ["M9", 493.368, 188.850], ["M9", 493.368, 218.850], ["M9", 493.368, 248.850]]
sources.VSS = [["M9", 28.368, 23.850], ["M9", 28.368, 53.850], ["M9", 28.368, 83.850], ["M9", 28.368, 113.850], ["M9", 28.368, 143.850], ["M9", 28.368, 173.850], ["M9", 28.368, 203.850], ["M9", 28.368, 233.850], ["M9", 28.368, 263.850], ["M9", 58.368, 23.850], ["M9", 58.368, 53.850], ["M9", 58.368, 83.850], ["M9", 58.368, 113.850], ["M9", 58.368, 143.850], ["M9", 58.368, 173.850], ["M9", 58.368, 203.850], ["M9", 58.368, 233.850], ["M9", 58.368, 263.850], ["M9", 88.368, 23.850], ["M9", 88.368, 53.850], ["M9", 88.368, 83.850], ["M9", 88.368, 113.850], ["M9", 88.368, 143.850], ["M9", 88.368, 173.850], ["M9", 88.368, 203.850], ["M9", 88.368, 233.850], ["M9", 88.368, 263.850], ["M9", 118.368, 23.850], ["M9", 118.368, 53.850], ["M9", 118.368, 83.850], ["M9", 118.368, 113.850], ["M9", 118.368, 143.850], ["M9", 118.368, 173.850], ["M9", 118.368, 203.850], ["M9", 118.368, 233.850], ["M9", 118.368, 263.850], ["M9", 148.368, 23.850], ["M9", 148.368, 53.850], ["M9", 148.368, 83.850], ["M9", 148.368, 113.850], ["M9", 148.368, 143.850], ["M9", 148.368, 173.850], ["M9", 148.368, 203.850], ["M9", 148.368, 233.850], ["M9", 148.368, 263.850], ["M9", 178.368, 23.850], ["M9", 178.368, 53.850], ["M9", 178.368, 83.850], ["M9", 178.368, 113.850], ["M9", 178.368, 143.850], ["M9", 178.368, 173.850], ["M9", 178.368, 203.850], ["M9", 178.368, 233.850], ["M9", 178.368, 263.850], ["M9", 208.368, 23.850], ["M9", 208.368, 53.850], ["M9", 208.368, 83.850], ["M9", 208.368, 113.850], ["M9", 208.368, 143.850], ["M9", 208.368, 173.850], ["M9", 208.368, 203.850], ["M9", 208.368, 233.850], ["M9", 208.368, 263.850], ["M9", 238.368, 23.850], ["M9", 238.368, 53.850], ["M9", 238.368, 83.850], ["M9", 238.368, 113.850], ["M9", 238.368, 143.850], ["M9", 238.368, 173.850], ["M9", 238.368, 203.850], ["M9", 238.368, 233.850], ["M9", 238.368, 263.850], ["M9", 268.368, 23.850], ["M9", 268.368, 53.850], ["M9", 268.368, 83.850], ["M9", 268.368, 113.850], ["M9", 268.368, 143.850], ["M9", 268.368, 173.850], ["M9", 268.368, 203.850], ["M9", 268.368, 233.850], ["M9", 268.368, 263.850], ["M9", 298.368, 23.850], ["M9", 298.368, 53.850], ["M9", 298.368, 83.850], ["M9", 298.368, 113.850], ["M9", 298.368, 143.850], ["M9", 298.368, 173.850], ["M9", 298.368, 203.850], ["M9", 298.368, 233.850], ["M9", 298.368, 263.850], ["M9", 328.368, 23.850], ["M9", 328.368, 53.850], ["M9", 328.368, 83.850], ["M9", 328.368, 173.850], ["M9", 328.368, 203.850], ["M9", 328.368, 233.850], ["M9", 328.368, 263.850], ["M9", 358.368, 23.850], ["M9", 358.368, 53.850], ["M9", 358.368, 83.850], ["M9", 358.368, 173.850], ["M9", 358.368, 203.850], ["M9", 358.368, 233.850], ["M9", 358.368, 263.850], ["M9", 388.368, 23.850], ["M9", 388.368, 53.850], ["M9", 388.368, 83.850], ["M9", 388.368, 113.850], ["M9", 388.368, 143.850], ["M9", 388.368, 173.850], ["M9", 388.368, 203.850], ["M9", 388.368, 233.850], ["M9", 388.368, 263.850], ["M9", 418.368, 23.850], ["M9", 418.368, 53.850], ["M9", 418.368, 83.850], ["M9", 418.368, 113.850], ["M9", 418.368, 143.850], ["M9", 418.368, 173.850], ["M9", 418.368, 203.850], ["M9", 418.368, 233.850], ["M9", 418.368, 263.850], ["M9", 448.368, 23.850], ["M9", 448.368, 53.850], ["M9", 448.368, 83.850], ["M9", 448.368, 113.850], ["M9", 448.368, 143.850], ["M9", 448.368, 173.850], ["M9", 448.368, 203.850], ["M9", 448.368, 233.850], ["M9", 448.368, 263.850], ["M9", 478.368, 23.850], ["M9", 478.368, 53.850], ["M9", 478.368, 83.850], ["M9", 478.368, 113.850], ["M9", 478.368, 143.850], ["M9", 478.368, 173.850], ["M9", 478.368, 203.850], ["M9", 478.368, 233.850], ["M9", 478.368, 263.850]]
