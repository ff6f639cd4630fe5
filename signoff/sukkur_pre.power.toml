# Written by flow/bumps.tcl from the final grid: two bump rows, 16 um pads on the M9 straps
[power]
sources.VDD = [
    ["M9", 12.780, 23.320],
    ["M9", 12.780, 27.320],
    ["M9", 12.780, 31.320],
    ["M9", 12.780, 35.320],
    ["M9", 12.780, 39.320],
    ["M9", 62.780, 23.320],
    ["M9", 62.780, 27.320],
    ["M9", 62.780, 31.320],
    ["M9", 62.780, 35.320],
    ["M9", 62.780, 39.320],
    ["M9", 112.780, 23.320],
    ["M9", 112.780, 27.320],
    ["M9", 112.780, 31.320],
    ["M9", 112.780, 35.320],
    ["M9", 112.780, 39.320],
    ["M9", 162.780, 23.320],
    ["M9", 162.780, 27.320],
    ["M9", 162.780, 31.320],
    ["M9", 162.780, 35.320],
    ["M9", 162.780, 39.320],
    ["M9", 212.780, 23.320],
    ["M9", 212.780, 27.320],
    ["M9", 212.780, 31.320],
    ["M9", 212.780, 35.320],
    ["M9", 212.780, 39.320],
    ["M9", 262.780, 23.320],
    ["M9", 262.780, 27.320],
    ["M9", 262.780, 31.320],
    ["M9", 262.780, 35.320],
    ["M9", 262.780, 39.320],
    ["M9", 312.780, 23.320],
    ["M9", 312.780, 27.320],
    ["M9", 312.780, 31.320],
    ["M9", 312.780, 35.320],
    ["M9", 312.780, 39.320],
    ["M9", 362.780, 23.320],
    ["M9", 362.780, 27.320],
    ["M9", 362.780, 31.320],
    ["M9", 362.780, 35.320],
    ["M9", 362.780, 39.320],
    ["M9", 412.780, 23.320],
    ["M9", 412.780, 27.320],
    ["M9", 412.780, 31.320],
    ["M9", 412.780, 35.320],
    ["M9", 412.780, 39.320],
    ["M9", 462.780, 23.320],
    ["M9", 462.780, 27.320],
    ["M9", 462.780, 31.320],
    ["M9", 462.780, 35.320],
    ["M9", 462.780, 39.320],
    ["M9", 12.780, 85.960],
    ["M9", 12.780, 89.960],
    ["M9", 12.780, 93.960],
    ["M9", 12.780, 97.960],
    ["M9", 12.780, 101.960],
    ["M9", 62.780, 85.960],
    ["M9", 62.780, 89.960],
    ["M9", 62.780, 93.960],
    ["M9", 62.780, 97.960],
    ["M9", 62.780, 101.960],
    ["M9", 112.780, 85.960],
    ["M9", 112.780, 89.960],
    ["M9", 112.780, 93.960],
    ["M9", 112.780, 97.960],
    ["M9", 112.780, 101.960],
    ["M9", 162.780, 85.960],
    ["M9", 162.780, 89.960],
    ["M9", 162.780, 93.960],
    ["M9", 162.780, 97.960],
    ["M9", 162.780, 101.960],
    ["M9", 212.780, 85.960],
    ["M9", 212.780, 89.960],
    ["M9", 212.780, 93.960],
    ["M9", 212.780, 97.960],
    ["M9", 212.780, 101.960],
    ["M9", 262.780, 85.960],
    ["M9", 262.780, 89.960],
    ["M9", 262.780, 93.960],
    ["M9", 262.780, 97.960],
    ["M9", 262.780, 101.960],
    ["M9", 312.780, 85.960],
    ["M9", 312.780, 89.960],
    ["M9", 312.780, 93.960],
    ["M9", 312.780, 97.960],
    ["M9", 312.780, 101.960],
    ["M9", 362.780, 85.960],
    ["M9", 362.780, 89.960],
    ["M9", 362.780, 93.960],
    ["M9", 362.780, 97.960],
    ["M9", 362.780, 101.960],
    ["M9", 412.780, 85.960],
    ["M9", 412.780, 89.960],
    ["M9", 412.780, 93.960],
    ["M9", 412.780, 97.960],
    ["M9", 412.780, 101.960],
    ["M9", 462.780, 85.960],
    ["M9", 462.780, 89.960],
    ["M9", 462.780, 93.960],
    ["M9", 462.780, 97.960],
    ["M9", 462.780, 101.960],
]
sources.VSS = [
    ["M9", 37.780, 23.320],
    ["M9", 37.780, 27.320],
    ["M9", 37.780, 31.320],
    ["M9", 37.780, 35.320],
    ["M9", 37.780, 39.320],
    ["M9", 87.780, 23.320],
    ["M9", 87.780, 27.320],
    ["M9", 87.780, 31.320],
    ["M9", 87.780, 35.320],
    ["M9", 87.780, 39.320],
    ["M9", 137.780, 23.320],
    ["M9", 137.780, 27.320],
    ["M9", 137.780, 31.320],
    ["M9", 137.780, 35.320],
    ["M9", 137.780, 39.320],
    ["M9", 187.780, 23.320],
    ["M9", 187.780, 27.320],
    ["M9", 187.780, 31.320],
    ["M9", 187.780, 35.320],
    ["M9", 187.780, 39.320],
    ["M9", 237.780, 23.320],
    ["M9", 237.780, 27.320],
    ["M9", 237.780, 31.320],
    ["M9", 237.780, 35.320],
    ["M9", 237.780, 39.320],
    ["M9", 287.780, 23.320],
    ["M9", 287.780, 27.320],
    ["M9", 287.780, 31.320],
    ["M9", 287.780, 35.320],
    ["M9", 287.780, 39.320],
    ["M9", 337.780, 23.320],
    ["M9", 337.780, 27.320],
    ["M9", 337.780, 31.320],
    ["M9", 337.780, 35.320],
    ["M9", 337.780, 39.320],
    ["M9", 387.780, 23.320],
    ["M9", 387.780, 27.320],
    ["M9", 387.780, 31.320],
    ["M9", 387.780, 35.320],
    ["M9", 387.780, 39.320],
    ["M9", 437.780, 23.320],
    ["M9", 437.780, 27.320],
    ["M9", 437.780, 31.320],
    ["M9", 437.780, 35.320],
    ["M9", 437.780, 39.320],
    ["M9", 487.780, 23.320],
    ["M9", 487.780, 27.320],
    ["M9", 487.780, 31.320],
    ["M9", 487.780, 35.320],
    ["M9", 487.780, 39.320],
    ["M9", 37.780, 85.960],
    ["M9", 37.780, 89.960],
    ["M9", 37.780, 93.960],
    ["M9", 37.780, 97.960],
    ["M9", 37.780, 101.960],
    ["M9", 87.780, 85.960],
    ["M9", 87.780, 89.960],
    ["M9", 87.780, 93.960],
    ["M9", 87.780, 97.960],
    ["M9", 87.780, 101.960],
    ["M9", 137.780, 85.960],
    ["M9", 137.780, 89.960],
    ["M9", 137.780, 93.960],
    ["M9", 137.780, 97.960],
    ["M9", 137.780, 101.960],
    ["M9", 187.780, 85.960],
    ["M9", 187.780, 89.960],
    ["M9", 187.780, 93.960],
    ["M9", 187.780, 97.960],
    ["M9", 187.780, 101.960],
    ["M9", 237.780, 85.960],
    ["M9", 237.780, 89.960],
    ["M9", 237.780, 93.960],
    ["M9", 237.780, 97.960],
    ["M9", 237.780, 101.960],
    ["M9", 287.780, 85.960],
    ["M9", 287.780, 89.960],
    ["M9", 287.780, 93.960],
    ["M9", 287.780, 97.960],
    ["M9", 287.780, 101.960],
    ["M9", 337.780, 85.960],
    ["M9", 337.780, 89.960],
    ["M9", 337.780, 93.960],
    ["M9", 337.780, 97.960],
    ["M9", 337.780, 101.960],
    ["M9", 387.780, 85.960],
    ["M9", 387.780, 89.960],
    ["M9", 387.780, 93.960],
    ["M9", 387.780, 97.960],
    ["M9", 387.780, 101.960],
    ["M9", 437.780, 85.960],
    ["M9", 437.780, 89.960],
    ["M9", 437.780, 93.960],
    ["M9", 437.780, 97.960],
    ["M9", 437.780, 101.960],
    ["M9", 487.780, 85.960],
    ["M9", 487.780, 89.960],
    ["M9", 487.780, 93.960],
    ["M9", 487.780, 97.960],
    ["M9", 487.780, 101.960],
]
