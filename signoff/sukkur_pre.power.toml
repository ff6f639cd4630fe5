# Written by flow/sukkur_pre/bumps.tcl from the final grid: two bump rows, 16 um pads on the M9 straps
[power]
sources.VDD = [
    ["M9", 6.780, 23.320],
    ["M9", 6.780, 27.320],
    ["M9", 6.780, 31.320],
    ["M9", 6.780, 35.320],
    ["M9", 6.780, 39.320],
    ["M9", 12.780, 23.320],
    ["M9", 12.780, 27.320],
    ["M9", 12.780, 31.320],
    ["M9", 12.780, 35.320],
    ["M9", 12.780, 39.320],
    ["M9", 18.780, 23.320],
    ["M9", 18.780, 27.320],
    ["M9", 18.780, 31.320],
    ["M9", 18.780, 35.320],
    ["M9", 18.780, 39.320],
    ["M9", 56.780, 23.320],
    ["M9", 56.780, 27.320],
    ["M9", 56.780, 31.320],
    ["M9", 56.780, 35.320],
    ["M9", 56.780, 39.320],
    ["M9", 62.780, 23.320],
    ["M9", 62.780, 27.320],
    ["M9", 62.780, 31.320],
    ["M9", 62.780, 35.320],
    ["M9", 62.780, 39.320],
    ["M9", 68.780, 23.320],
    ["M9", 68.780, 27.320],
    ["M9", 68.780, 31.320],
    ["M9", 68.780, 35.320],
    ["M9", 68.780, 39.320],
    ["M9", 106.780, 23.320],
    ["M9", 106.780, 27.320],
    ["M9", 106.780, 31.320],
    ["M9", 106.780, 35.320],
    ["M9", 106.780, 39.320],
    ["M9", 112.780, 23.320],
    ["M9", 112.780, 27.320],
    ["M9", 112.780, 31.320],
    ["M9", 112.780, 35.320],
    ["M9", 112.780, 39.320],
    ["M9", 118.780, 23.320],
    ["M9", 118.780, 27.320],
    ["M9", 118.780, 31.320],
    ["M9", 118.780, 35.320],
    ["M9", 118.780, 39.320],
    ["M9", 156.780, 23.320],
    ["M9", 156.780, 27.320],
    ["M9", 156.780, 31.320],
    ["M9", 156.780, 35.320],
    ["M9", 156.780, 39.320],
    ["M9", 162.780, 23.320],
    ["M9", 162.780, 27.320],
    ["M9", 162.780, 31.320],
    ["M9", 162.780, 35.320],
    ["M9", 162.780, 39.320],
    ["M9", 168.780, 23.320],
    ["M9", 168.780, 27.320],
    ["M9", 168.780, 31.320],
    ["M9", 168.780, 35.320],
    ["M9", 168.780, 39.320],
    ["M9", 206.780, 23.320],
    ["M9", 206.780, 27.320],
    ["M9", 206.780, 31.320],
    ["M9", 206.780, 35.320],
    ["M9", 206.780, 39.320],
    ["M9", 212.780, 23.320],
    ["M9", 212.780, 27.320],
    ["M9", 212.780, 31.320],
    ["M9", 212.780, 35.320],
    ["M9", 212.780, 39.320],
    ["M9", 218.780, 23.320],
    ["M9", 218.780, 27.320],
    ["M9", 218.780, 31.320],
    ["M9", 218.780, 35.320],
    ["M9", 218.780, 39.320],
    ["M9", 256.780, 23.320],
    ["M9", 256.780, 27.320],
    ["M9", 256.780, 31.320],
    ["M9", 256.780, 35.320],
    ["M9", 256.780, 39.320],
    ["M9", 262.780, 23.320],
    ["M9", 262.780, 27.320],
    ["M9", 262.780, 31.320],
    ["M9", 262.780, 35.320],
    ["M9", 262.780, 39.320],
    ["M9", 268.780, 23.320],
    ["M9", 268.780, 27.320],
    ["M9", 268.780, 31.320],
    ["M9", 268.780, 35.320],
    ["M9", 268.780, 39.320],
    ["M9", 306.780, 23.320],
    ["M9", 306.780, 27.320],
    ["M9", 306.780, 31.320],
    ["M9", 306.780, 35.320],
    ["M9", 306.780, 39.320],
    ["M9", 312.780, 23.320],
    ["M9", 312.780, 27.320],
    ["M9", 312.780, 31.320],
    ["M9", 312.780, 35.320],
    ["M9", 312.780, 39.320],
    ["M9", 318.780, 23.320],
    ["M9", 318.780, 27.320],
    ["M9", 318.780, 31.320],
    ["M9", 318.780, 35.320],
    ["M9", 318.780, 39.320],
    ["M9", 356.780, 23.320],
    ["M9", 356.780, 27.320],
    ["M9", 356.780, 31.320],
    ["M9", 356.780, 35.320],
    ["M9", 356.780, 39.320],
    ["M9", 362.780, 23.320],
    ["M9", 362.780, 27.320],
    ["M9", 362.780, 31.320],
    ["M9", 362.780, 35.320],
    ["M9", 362.780, 39.320],
    ["M9", 368.780, 23.320],
    ["M9", 368.780, 27.320],
    ["M9", 368.780, 31.320],
    ["M9", 368.780, 35.320],
    ["M9", 368.780, 39.320],
    ["M9", 406.780, 23.320],
    ["M9", 406.780, 27.320],
    ["M9", 406.780, 31.320],
    ["M9", 406.780, 35.320],
    ["M9", 406.780, 39.320],
    ["M9", 412.780, 23.320],
    ["M9", 412.780, 27.320],
    ["M9", 412.780, 31.320],
    ["M9", 412.780, 35.320],
    ["M9", 412.780, 39.320],
    ["M9", 418.780, 23.320],
    ["M9", 418.780, 27.320],
    ["M9", 418.780, 31.320],
    ["M9", 418.780, 35.320],
    ["M9", 418.780, 39.320],
    ["M9", 456.780, 23.320],
    ["M9", 456.780, 27.320],
    ["M9", 456.780, 31.320],
    ["M9", 456.780, 35.320],
    ["M9", 456.780, 39.320],
    ["M9", 462.780, 23.320],
    ["M9", 462.780, 27.320],
    ["M9", 462.780, 31.320],
    ["M9", 462.780, 35.320],
    ["M9", 462.780, 39.320],
    ["M9", 468.780, 23.320],
    ["M9", 468.780, 27.320],
    ["M9", 468.780, 31.320],
    ["M9", 468.780, 35.320],
    ["M9", 468.780, 39.320],
    ["M9", 6.780, 85.960],
    ["M9", 6.780, 89.960],
    ["M9", 6.780, 93.960],
    ["M9", 6.780, 97.960],
    ["M9", 6.780, 101.960],
    ["M9", 12.780, 85.960],
    ["M9", 12.780, 89.960],
    ["M9", 12.780, 93.960],
    ["M9", 12.780, 97.960],
    ["M9", 12.780, 101.960],
    ["M9", 18.780, 85.960],
    ["M9", 18.780, 89.960],
    ["M9", 18.780, 93.960],
    ["M9", 18.780, 97.960],
    ["M9", 18.780, 101.960],
    ["M9", 56.780, 85.960],
    ["M9", 56.780, 89.960],
    ["M9", 56.780, 93.960],
    ["M9", 56.780, 97.960],
    ["M9", 56.780, 101.960],
    ["M9", 62.780, 85.960],
    ["M9", 62.780, 89.960],
    ["M9", 62.780, 93.960],
    ["M9", 62.780, 97.960],
    ["M9", 62.780, 101.960],
    ["M9", 68.780, 85.960],
    ["M9", 68.780, 89.960],
    ["M9", 68.780, 93.960],
    ["M9", 68.780, 97.960],
    ["M9", 68.780, 101.960],
    ["M9", 106.780, 85.960],
    ["M9", 106.780, 89.960],
    ["M9", 106.780, 93.960],
    ["M9", 106.780, 97.960],
    ["M9", 106.780, 101.960],
    ["M9", 112.780, 85.960],
    ["M9", 112.780, 89.960],
    ["M9", 112.780, 93.960],
    ["M9", 112.780, 97.960],
    ["M9", 112.780, 101.960],
    ["M9", 118.780, 85.960],
    ["M9", 118.780, 89.960],
    ["M9", 118.780, 93.960],
    ["M9", 118.780, 97.960],
    ["M9", 118.780, 101.960],
    ["M9", 156.780, 85.960],
    ["M9", 156.780, 89.960],
    ["M9", 156.780, 93.960],
    ["M9", 156.780, 97.960],
    ["M9", 156.780, 101.960],
    ["M9", 162.780, 85.960],
    ["M9", 162.780, 89.960],
    ["M9", 162.780, 93.960],
    ["M9", 162.780, 97.960],
    ["M9", 162.780, 101.960],
    ["M9", 168.780, 85.960],
    ["M9", 168.780, 89.960],
    ["M9", 168.780, 93.960],
    ["M9", 168.780, 97.960],
    ["M9", 168.780, 101.960],
    ["M9", 206.780, 85.960],
    ["M9", 206.780, 89.960],
    ["M9", 206.780, 93.960],
    ["M9", 206.780, 97.960],
    ["M9", 206.780, 101.960],
    ["M9", 212.780, 85.960],
    ["M9", 212.780, 89.960],
    ["M9", 212.780, 93.960],
    ["M9", 212.780, 97.960],
    ["M9", 212.780, 101.960],
    ["M9", 218.780, 85.960],
    ["M9", 218.780, 89.960],
    ["M9", 218.780, 93.960],
    ["M9", 218.780, 97.960],
    ["M9", 218.780, 101.960],
    ["M9", 256.780, 85.960],
    ["M9", 256.780, 89.960],
    ["M9", 256.780, 93.960],
    ["M9", 256.780, 97.960],
    ["M9", 256.780, 101.960],
    ["M9", 262.780, 85.960],
    ["M9", 262.780, 89.960],
    ["M9", 262.780, 93.960],
    ["M9", 262.780, 97.960],
    ["M9", 262.780, 101.960],
    ["M9", 268.780, 85.960],
    ["M9", 268.780, 89.960],
    ["M9", 268.780, 93.960],
    ["M9", 268.780, 97.960],
    ["M9", 268.780, 101.960],
    ["M9", 306.780, 85.960],
    ["M9", 306.780, 89.960],
    ["M9", 306.780, 93.960],
    ["M9", 306.780, 97.960],
    ["M9", 306.780, 101.960],
    ["M9", 312.780, 85.960],
    ["M9", 312.780, 89.960],
    ["M9", 312.780, 93.960],
    ["M9", 312.780, 97.960],
    ["M9", 312.780, 101.960],
    ["M9", 318.780, 85.960],
    ["M9", 318.780, 89.960],
    ["M9", 318.780, 93.960],
    ["M9", 318.780, 97.960],
    ["M9", 318.780, 101.960],
    ["M9", 356.780, 85.960],
    ["M9", 356.780, 89.960],
    ["M9", 356.780, 93.960],
    ["M9", 356.780, 97.960],
    ["M9", 356.780, 101.960],
    ["M9", 362.780, 85.960],
    ["M9", 362.780, 89.960],
    ["M9", 362.780, 93.960],
    ["M9", 362.780, 97.960],
    ["M9", 362.780, 101.960],
    ["M9", 368.780, 85.960],
    ["M9", 368.780, 89.960],
    ["M9", 368.780, 93.960],
    ["M9", 368.780, 97.960],
    ["M9", 368.780, 101.960],
    ["M9", 406.780, 85.960],
    ["M9", 406.780, 89.960],
    ["M9", 406.780, 93.960],
    ["M9", 406.780, 97.960],
    ["M9", 406.780, 101.960],
    ["M9", 412.780, 85.960],
    ["M9", 412.780, 89.960],
    ["M9", 412.780, 93.960],
    ["M9", 412.780, 97.960],
    ["M9", 412.780, 101.960],
    ["M9", 418.780, 85.960],
    ["M9", 418.780, 89.960],
    ["M9", 418.780, 93.960],
    ["M9", 418.780, 97.960],
    ["M9", 418.780, 101.960],
    ["M9", 456.780, 85.960],
    ["M9", 456.780, 89.960],
    ["M9", 456.780, 93.960],
    ["M9", 456.780, 97.960],
    ["M9", 456.780, 101.960],
    ["M9", 462.780, 85.960],
    ["M9", 462.780, 89.960],
    ["M9", 462.780, 93.960],
    ["M9", 462.780, 97.960],
    ["M9", 462.780, 101.960],
    ["M9", 468.780, 85.960],
    ["M9", 468.780, 89.960],
    ["M9", 468.780, 93.960],
    ["M9", 468.780, 97.960],
    ["M9", 468.780, 101.960],
]
sources.VSS = [
    ["M9", 31.780, 23.320],
    ["M9", 31.780, 27.320],
    ["M9", 31.780, 31.320],
    ["M9", 31.780, 35.320],
    ["M9", 31.780, 39.320],
    ["M9", 37.780, 23.320],
    ["M9", 37.780, 27.320],
    ["M9", 37.780, 31.320],
    ["M9", 37.780, 35.320],
    ["M9", 37.780, 39.320],
    ["M9", 43.780, 23.320],
    ["M9", 43.780, 27.320],
    ["M9", 43.780, 31.320],
    ["M9", 43.780, 35.320],
    ["M9", 43.780, 39.320],
    ["M9", 81.780, 23.320],
    ["M9", 81.780, 27.320],
    ["M9", 81.780, 31.320],
    ["M9", 81.780, 35.320],
    ["M9", 81.780, 39.320],
    ["M9", 87.780, 23.320],
    ["M9", 87.780, 27.320],
    ["M9", 87.780, 31.320],
    ["M9", 87.780, 35.320],
    ["M9", 87.780, 39.320],
    ["M9", 93.780, 23.320],
    ["M9", 93.780, 27.320],
    ["M9", 93.780, 31.320],
    ["M9", 93.780, 35.320],
    ["M9", 93.780, 39.320],
    ["M9", 131.780, 23.320],
    ["M9", 131.780, 27.320],
    ["M9", 131.780, 31.320],
    ["M9", 131.780, 35.320],
    ["M9", 131.780, 39.320],
    ["M9", 137.780, 23.320],
    ["M9", 137.780, 27.320],
    ["M9", 137.780, 31.320],
    ["M9", 137.780, 35.320],
    ["M9", 137.780, 39.320],
    ["M9", 143.780, 23.320],
    ["M9", 143.780, 27.320],
    ["M9", 143.780, 31.320],
    ["M9", 143.780, 35.320],
    ["M9", 143.780, 39.320],
    ["M9", 181.780, 23.320],
    ["M9", 181.780, 27.320],
    ["M9", 181.780, 31.320],
    ["M9", 181.780, 35.320],
    ["M9", 181.780, 39.320],
    ["M9", 187.780, 23.320],
    ["M9", 187.780, 27.320],
    ["M9", 187.780, 31.320],
    ["M9", 187.780, 35.320],
    ["M9", 187.780, 39.320],
    ["M9", 193.780, 23.320],
    ["M9", 193.780, 27.320],
    ["M9", 193.780, 31.320],
    ["M9", 193.780, 35.320],
    ["M9", 193.780, 39.320],
    ["M9", 231.780, 23.320],
    ["M9", 231.780, 27.320],
    ["M9", 231.780, 31.320],
    ["M9", 231.780, 35.320],
    ["M9", 231.780, 39.320],
    ["M9", 237.780, 23.320],
    ["M9", 237.780, 27.320],
    ["M9", 237.780, 31.320],
    ["M9", 237.780, 35.320],
    ["M9", 237.780, 39.320],
    ["M9", 243.780, 23.320],
    ["M9", 243.780, 27.320],
    ["M9", 243.780, 31.320],
    ["M9", 243.780, 35.320],
    ["M9", 243.780, 39.320],
    ["M9", 281.780, 23.320],
    ["M9", 281.780, 27.320],
    ["M9", 281.780, 31.320],
    ["M9", 281.780, 35.320],
    ["M9", 281.780, 39.320],
    ["M9", 287.780, 23.320],
    ["M9", 287.780, 27.320],
    ["M9", 287.780, 31.320],
    ["M9", 287.780, 35.320],
    ["M9", 287.780, 39.320],
    ["M9", 293.780, 23.320],
    ["M9", 293.780, 27.320],
    ["M9", 293.780, 31.320],
    ["M9", 293.780, 35.320],
    ["M9", 293.780, 39.320],
    ["M9", 331.780, 23.320],
    ["M9", 331.780, 27.320],
    ["M9", 331.780, 31.320],
    ["M9", 331.780, 35.320],
    ["M9", 331.780, 39.320],
    ["M9", 337.780, 23.320],
    ["M9", 337.780, 27.320],
    ["M9", 337.780, 31.320],
    ["M9", 337.780, 35.320],
    ["M9", 337.780, 39.320],
    ["M9", 343.780, 23.320],
    ["M9", 343.780, 27.320],
    ["M9", 343.780, 31.320],
    ["M9", 343.780, 35.320],
    ["M9", 343.780, 39.320],
    ["M9", 381.780, 23.320],
    ["M9", 381.780, 27.320],
    ["M9", 381.780, 31.320],
    ["M9", 381.780, 35.320],
    ["M9", 381.780, 39.320],
    ["M9", 387.780, 23.320],
    ["M9", 387.780, 27.320],
    ["M9", 387.780, 31.320],
    ["M9", 387.780, 35.320],
    ["M9", 387.780, 39.320],
    ["M9", 393.780, 23.320],
    ["M9", 393.780, 27.320],
    ["M9", 393.780, 31.320],
    ["M9", 393.780, 35.320],
    ["M9", 393.780, 39.320],
    ["M9", 431.780, 23.320],
    ["M9", 431.780, 27.320],
    ["M9", 431.780, 31.320],
    ["M9", 431.780, 35.320],
    ["M9", 431.780, 39.320],
    ["M9", 437.780, 23.320],
    ["M9", 437.780, 27.320],
    ["M9", 437.780, 31.320],
    ["M9", 437.780, 35.320],
    ["M9", 437.780, 39.320],
    ["M9", 443.780, 23.320],
    ["M9", 443.780, 27.320],
    ["M9", 443.780, 31.320],
    ["M9", 443.780, 35.320],
    ["M9", 443.780, 39.320],
    ["M9", 481.780, 23.320],
    ["M9", 481.780, 27.320],
    ["M9", 481.780, 31.320],
    ["M9", 481.780, 35.320],
    ["M9", 481.780, 39.320],
    ["M9", 487.780, 23.320],
    ["M9", 487.780, 27.320],
    ["M9", 487.780, 31.320],
    ["M9", 487.780, 35.320],
    ["M9", 487.780, 39.320],
    ["M9", 31.780, 85.960],
    ["M9", 31.780, 89.960],
    ["M9", 31.780, 93.960],
    ["M9", 31.780, 97.960],
    ["M9", 31.780, 101.960],
    ["M9", 37.780, 85.960],
    ["M9", 37.780, 89.960],
    ["M9", 37.780, 93.960],
    ["M9", 37.780, 97.960],
    ["M9", 37.780, 101.960],
    ["M9", 43.780, 85.960],
    ["M9", 43.780, 89.960],
    ["M9", 43.780, 93.960],
    ["M9", 43.780, 97.960],
    ["M9", 43.780, 101.960],
    ["M9", 81.780, 85.960],
    ["M9", 81.780, 89.960],
    ["M9", 81.780, 93.960],
    ["M9", 81.780, 97.960],
    ["M9", 81.780, 101.960],
    ["M9", 87.780, 85.960],
    ["M9", 87.780, 89.960],
    ["M9", 87.780, 93.960],
    ["M9", 87.780, 97.960],
    ["M9", 87.780, 101.960],
    ["M9", 93.780, 85.960],
    ["M9", 93.780, 89.960],
    ["M9", 93.780, 93.960],
    ["M9", 93.780, 97.960],
    ["M9", 93.780, 101.960],
    ["M9", 131.780, 85.960],
    ["M9", 131.780, 89.960],
    ["M9", 131.780, 93.960],
    ["M9", 131.780, 97.960],
    ["M9", 131.780, 101.960],
    ["M9", 137.780, 85.960],
    ["M9", 137.780, 89.960],
    ["M9", 137.780, 93.960],
    ["M9", 137.780, 97.960],
    ["M9", 137.780, 101.960],
    ["M9", 143.780, 85.960],
    ["M9", 143.780, 89.960],
    ["M9", 143.780, 93.960],
    ["M9", 143.780, 97.960],
    ["M9", 143.780, 101.960],
    ["M9", 181.780, 85.960],
    ["M9", 181.780, 89.960],
    ["M9", 181.780, 93.960],
    ["M9", 181.780, 97.960],
    ["M9", 181.780, 101.960],
    ["M9", 187.780, 85.960],
    ["M9", 187.780, 89.960],
    ["M9", 187.780, 93.960],
    ["M9", 187.780, 97.960],
    ["M9", 187.780, 101.960],
    ["M9", 193.780, 85.960],
    ["M9", 193.780, 89.960],
    ["M9", 193.780, 93.960],
    ["M9", 193.780, 97.960],
    ["M9", 193.780, 101.960],
    ["M9", 231.780, 85.960],
    ["M9", 231.780, 89.960],
    ["M9", 231.780, 93.960],
    ["M9", 231.780, 97.960],
    ["M9", 231.780, 101.960],
    ["M9", 237.780, 85.960],
    ["M9", 237.780, 89.960],
    ["M9", 237.780, 93.960],
    ["M9", 237.780, 97.960],
    ["M9", 237.780, 101.960],
    ["M9", 243.780, 85.960],
    ["M9", 243.780, 89.960],
    ["M9", 243.780, 93.960],
    ["M9", 243.780, 97.960],
    ["M9", 243.780, 101.960],
    ["M9", 281.780, 85.960],
    ["M9", 281.780, 89.960],
    ["M9", 281.780, 93.960],
    ["M9", 281.780, 97.960],
    ["M9", 281.780, 101.960],
    ["M9", 287.780, 85.960],
    ["M9", 287.780, 89.960],
    ["M9", 287.780, 93.960],
    ["M9", 287.780, 97.960],
    ["M9", 287.780, 101.960],
    ["M9", 293.780, 85.960],
    ["M9", 293.780, 89.960],
    ["M9", 293.780, 93.960],
    ["M9", 293.780, 97.960],
    ["M9", 293.780, 101.960],
    ["M9", 331.780, 85.960],
    ["M9", 331.780, 89.960],
    ["M9", 331.780, 93.960],
    ["M9", 331.780, 97.960],
    ["M9", 331.780, 101.960],
    ["M9", 337.780, 85.960],
    ["M9", 337.780, 89.960],
    ["M9", 337.780, 93.960],
    ["M9", 337.780, 97.960],
    ["M9", 337.780, 101.960],
    ["M9", 343.780, 85.960],
    ["M9", 343.780, 89.960],
    ["M9", 343.780, 93.960],
    ["M9", 343.780, 97.960],
    ["M9", 343.780, 101.960],
    ["M9", 381.780, 85.960],
    ["M9", 381.780, 89.960],
    ["M9", 381.780, 93.960],
    ["M9", 381.780, 97.960],
    ["M9", 381.780, 101.960],
    ["M9", 387.780, 85.960],
    ["M9", 387.780, 89.960],
    ["M9", 387.780, 93.960],
    ["M9", 387.780, 97.960],
    ["M9", 387.780, 101.960],
    ["M9", 393.780, 85.960],
    ["M9", 393.780, 89.960],
    ["M9", 393.780, 93.960],
    ["M9", 393.780, 97.960],
    ["M9", 393.780, 101.960],
    ["M9", 431.780, 85.960],
    ["M9", 431.780, 89.960],
    ["M9", 431.780, 93.960],
    ["M9", 431.780, 97.960],
    ["M9", 431.780, 101.960],
    ["M9", 437.780, 85.960],
    ["M9", 437.780, 89.960],
    ["M9", 437.780, 93.960],
    ["M9", 437.780, 97.960],
    ["M9", 437.780, 101.960],
    ["M9", 443.780, 85.960],
    ["M9", 443.780, 89.960],
    ["M9", 443.780, 93.960],
    ["M9", 443.780, 97.960],
    ["M9", 443.780, 101.960],
    ["M9", 481.780, 85.960],
    ["M9", 481.780, 89.960],
    ["M9", 481.780, 93.960],
    ["M9", 481.780, 97.960],
    ["M9", 481.780, 101.960],
    ["M9", 487.780, 85.960],
    ["M9", 487.780, 89.960],
    ["M9", 487.780, 93.960],
    ["M9", 487.780, 97.960],
    ["M9", 487.780, 101.960],
]
