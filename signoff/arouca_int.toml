# arouca_int: the top level with eight slice partitions
include = "signoff/arouca_int.limits.toml"
design = "design.json"

[files]
synth = "build/arouca_int/synth/arouca_int.v"
def = "build/arouca_int/6_final.def"
gds = "build/arouca_int/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "int_slice"
lef = "build/int_slice/abstract/int_slice.lef"
gds = "build/int_slice/6_final.gds"
lib = { slow = "build/int_slice/abstract/int_slice_SS.lib", typical = "build/int_slice/abstract/int_slice_TT.lib", fast = "build/int_slice/abstract/int_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/arouca_int.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/arouca_int.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement"

# Bump feed points on the M9 straps, as the power-grid step of the top flow writes them
# (power_sources.toml beside its database). They follow the die size and strap pitch.
[power]
sources.VDD = [["M9", 22.216, 6.885], ["M9", 22.216, 12.885], ["M9", 22.216, 18.885], ["M9", 30.216, 6.885], ["M9", 30.216, 12.885], ["M9", 30.216, 18.885], ["M9", 102.216, 6.885], ["M9", 102.216, 12.885], ["M9", 102.216, 18.885], ["M9", 110.216, 6.885], ["M9", 110.216, 12.885], ["M9", 110.216, 18.885], ["M9", 182.216, 6.885], ["M9", 182.216, 12.885], ["M9", 182.216, 18.885], ["M9", 190.216, 6.885], ["M9", 190.216, 12.885], ["M9", 190.216, 18.885], ["M9", 62.216, 31.885], ["M9", 62.216, 37.885], ["M9", 62.216, 43.885], ["M9", 70.216, 31.885], ["M9", 70.216, 37.885], ["M9", 70.216, 43.885], ["M9", 142.216, 31.885], ["M9", 142.216, 37.885], ["M9", 142.216, 43.885], ["M9", 150.216, 31.885], ["M9", 150.216, 37.885], ["M9", 150.216, 43.885], ["M9", 22.216, 56.885], ["M9", 22.216, 62.885], ["M9", 22.216, 68.885], ["M9", 30.216, 56.885], ["M9", 30.216, 62.885], ["M9", 30.216, 68.885], ["M9", 102.216, 56.885], ["M9", 102.216, 62.885], ["M9", 102.216, 68.885], ["M9", 110.216, 56.885], ["M9", 110.216, 62.885], ["M9", 110.216, 68.885], ["M9", 182.216, 56.885], ["M9", 182.216, 62.885], ["M9", 182.216, 68.885], ["M9", 190.216, 56.885], ["M9", 190.216, 62.885], ["M9", 190.216, 68.885], ["M9", 62.216, 81.885], ["M9", 62.216, 87.885], ["M9", 62.216, 93.885], ["M9", 70.216, 81.885], ["M9", 70.216, 87.885], ["M9", 70.216, 93.885], ["M9", 142.216, 81.885], ["M9", 142.216, 87.885], ["M9", 142.216, 93.885], ["M9", 150.216, 81.885], ["M9", 150.216, 87.885], ["M9", 150.216, 93.885], ["M9", 22.216, 106.885], ["M9", 22.216, 112.885], ["M9", 22.216, 118.885], ["M9", 30.216, 106.885], ["M9", 30.216, 112.885], ["M9", 30.216, 118.885], ["M9", 102.216, 106.885], ["M9", 102.216, 112.885], ["M9", 102.216, 118.885], ["M9", 110.216, 106.885], ["M9", 110.216, 112.885], ["M9", 110.216, 118.885], ["M9", 182.216, 106.885], ["M9", 182.216, 112.885], ["M9", 182.216, 118.885], ["M9", 190.216, 106.885], ["M9", 190.216, 112.885], ["M9", 190.216, 118.885], ["M9", 62.216, 131.885], ["M9", 62.216, 137.885], ["M9", 62.216, 143.885], ["M9", 70.216, 131.885], ["M9", 70.216, 137.885], ["M9", 70.216, 143.885], ["M9", 142.216, 131.885], ["M9", 142.216, 137.885], ["M9", 142.216, 143.885], ["M9", 150.216, 131.885], ["M9", 150.216, 137.885], ["M9", 150.216, 143.885], ["M9", 22.216, 156.885], ["M9", 22.216, 162.885], ["M9", 22.216, 168.885], ["M9", 30.216, 156.885], ["M9", 30.216, 162.885], ["M9", 30.216, 168.885], ["M9", 102.216, 156.885], ["M9", 102.216, 162.885], ["M9", 102.216, 168.885], ["M9", 110.216, 156.885], ["M9", 110.216, 162.885], ["M9", 110.216, 168.885], ["M9", 182.216, 156.885], ["M9", 182.216, 162.885], ["M9", 182.216, 168.885], ["M9", 190.216, 156.885], ["M9", 190.216, 162.885], ["M9", 190.216, 168.885], ["M9", 62.216, 181.885], ["M9", 62.216, 187.885], ["M9", 62.216, 193.885], ["M9", 70.216, 181.885], ["M9", 70.216, 187.885], ["M9", 70.216, 193.885], ["M9", 142.216, 181.885], ["M9", 142.216, 187.885], ["M9", 142.216, 193.885], ["M9", 150.216, 181.885], ["M9", 150.216, 187.885], ["M9", 150.216, 193.885], ["M9", 22.216, 206.885], ["M9", 22.216, 212.885], ["M9", 22.216, 218.885], ["M9", 30.216, 206.885], ["M9", 30.216, 212.885], ["M9", 30.216, 218.885], ["M9", 102.216, 206.885], ["M9", 102.216, 212.885], ["M9", 102.216, 218.885], ["M9", 110.216, 206.885], ["M9", 110.216, 212.885], ["M9", 110.216, 218.885], ["M9", 182.216, 206.885], ["M9", 182.216, 212.885], ["M9", 182.216, 218.885], ["M9", 190.216, 206.885], ["M9", 190.216, 212.885], ["M9", 190.216, 218.885], ["M9", 62.216, 231.885], ["M9", 62.216, 237.885], ["M9", 62.216, 243.885], ["M9", 70.216, 231.885], ["M9", 70.216, 237.885], ["M9", 70.216, 243.885], ["M9", 142.216, 231.885], ["M9", 142.216, 237.885], ["M9", 142.216, 243.885], ["M9", 150.216, 231.885], ["M9", 150.216, 237.885], ["M9", 150.216, 243.885], ["M9", 22.216, 256.885], ["M9", 22.216, 262.885], ["M9", 22.216, 268.885], ["M9", 30.216, 256.885], ["M9", 30.216, 262.885], ["M9", 30.216, 268.885], ["M9", 102.216, 256.885], ["M9", 102.216, 262.885], ["M9", 102.216, 268.885], ["M9", 110.216, 256.885], ["M9", 110.216, 262.885], ["M9", 110.216, 268.885], ["M9", 182.216, 256.885], ["M9", 182.216, 262.885], ["M9", 182.216, 268.885], ["M9", 190.216, 256.885], ["M9", 190.216, 262.885], ["M9", 190.216, 268.885], ["M9", 62.216, 281.885], ["M9", 62.216, 287.885], ["M9", 62.216, 293.885], ["M9", 70.216, 281.885], ["M9", 70.216, 287.885], ["M9", 70.216, 293.885], ["M9", 142.216, 281.885], ["M9", 142.216, 287.885], ["M9", 142.216, 293.885], ["M9", 150.216, 281.885], ["M9", 150.216, 287.885], ["M9", 150.216, 293.885], ["M9", 22.216, 306.885], ["M9", 22.216, 312.885], ["M9", 22.216, 318.885], ["M9", 30.216, 306.885], ["M9", 30.216, 312.885], ["M9", 30.216, 318.885], ["M9", 102.216, 306.885], ["M9", 102.216, 312.885], ["M9", 102.216, 318.885], ["M9", 110.216, 306.885], ["M9", 110.216, 312.885], ["M9", 110.216, 318.885], ["M9", 182.216, 306.885], ["M9", 182.216, 312.885], ["M9", 182.216, 318.885], ["M9", 190.216, 306.885], ["M9", 190.216, 312.885], ["M9", 190.216, 318.885], ["M9", 62.216, 331.885], ["M9", 62.216, 337.885], ["M9", 62.216, 343.885], ["M9", 70.216, 331.885], ["M9", 70.216, 337.885], ["M9", 70.216, 343.885], ["M9", 142.216, 331.885], ["M9", 142.216, 337.885], ["M9", 142.216, 343.885], ["M9", 150.216, 331.885], ["M9", 150.216, 337.885], ["M9", 150.216, 343.885], ["M9", 22.216, 356.885], ["M9", 22.216, 362.885], ["M9", 22.216, 368.885], ["M9", 30.216, 356.885], ["M9", 30.216, 362.885], ["M9", 30.216, 368.885], ["M9", 102.216, 356.885], ["M9", 102.216, 362.885], ["M9", 102.216, 368.885], ["M9", 110.216, 356.885], ["M9", 110.216, 362.885], ["M9", 110.216, 368.885], ["M9", 182.216, 356.885], ["M9", 182.216, 362.885], ["M9", 182.216, 368.885], ["M9", 190.216, 356.885], ["M9", 190.216, 362.885], ["M9", 190.216, 368.885], ["M9", 62.216, 381.885], ["M9", 62.216, 387.885], ["M9", 62.216, 393.885], ["M9", 70.216, 381.885], ["M9", 70.216, 387.885], ["M9", 70.216, 393.885], ["M9", 142.216, 381.885], ["M9", 142.216, 387.885], ["M9", 142.216, 393.885], ["M9", 150.216, 381.885], ["M9", 150.216, 387.885], ["M9", 150.216, 393.885], ["M9", 22.216, 406.885], ["M9", 22.216, 412.885], ["M9", 22.216, 418.885], ["M9", 30.216, 406.885], ["M9", 30.216, 412.885], ["M9", 30.216, 418.885], ["M9", 102.216, 406.885], ["M9", 102.216, 412.885], ["M9", 102.216, 418.885], ["M9", 110.216, 406.885], ["M9", 110.216, 412.885], ["M9", 110.216, 418.885], ["M9", 182.216, 406.885], ["M9", 182.216, 412.885], ["M9", 182.216, 418.885], ["M9", 190.216, 406.885], ["M9", 190.216, 412.885], ["M9", 190.216, 418.885], ["M9", 62.216, 431.885], ["M9", 62.216, 437.885], ["M9", 62.216, 443.885], ["M9", 70.216, 431.885], ["M9", 70.216, 437.885], ["M9", 70.216, 443.885], ["M9", 142.216, 431.885], ["M9", 142.216, 437.885], ["M9", 142.216, 443.885], ["M9", 150.216, 431.885], ["M9", 150.216, 437.885], ["M9", 150.216, 443.885], ["M9", 22.216, 456.885], ["M9", 22.216, 462.885], ["M9", 22.216, 468.885], ["M9", 30.216, 456.885], ["M9", 30.216, 462.885], ["M9", 30.216, 468.885], ["M9", 102.216, 456.885], ["M9", 102.216, 462.885], ["M9", 102.216, 468.885], ["M9", 110.216, 456.885], ["M9", 110.216, 462.885], ["M9", 110.216, 468.885], ["M9", 182.216, 456.885], ["M9", 182.216, 462.885], ["M9", 182.216, 468.885], ["M9", 190.216, 456.885], ["M9", 190.216, 462.885], ["M9", 190.216, 468.885], ["M9", 62.216, 481.885], ["M9", 62.216, 487.885], ["M9", 62.216, 493.885], ["M9", 70.216, 481.885], ["M9", 70.216, 487.885], ["M9", 70.216, 493.885], ["M9", 142.216, 481.885], ["M9", 142.216, 487.885], ["M9", 142.216, 493.885], ["M9", 150.216, 481.885], ["M9", 150.216, 487.885], ["M9", 150.216, 493.885], ["M9", 22.216, 506.885], ["M9", 22.216, 512.885], ["M9", 22.216, 518.885], ["M9", 30.216, 506.885], ["M9", 30.216, 512.885], ["M9", 30.216, 518.885], ["M9", 102.216, 506.885], ["M9", 102.216, 512.885], ["M9", 102.216, 518.885], ["M9", 110.216, 506.885], ["M9", 110.216, 512.885], ["M9", 110.216, 518.885], ["M9", 182.216, 506.885], ["M9", 182.216, 512.885], ["M9", 182.216, 518.885], ["M9", 190.216, 506.885], ["M9", 190.216, 512.885], ["M9", 190.216, 518.885], ["M9", 62.216, 531.885], ["M9", 62.216, 537.885], ["M9", 62.216, 543.885], ["M9", 70.216, 531.885], ["M9", 70.216, 537.885], ["M9", 70.216, 543.885], ["M9", 142.216, 531.885], ["M9", 142.216, 537.885], ["M9", 142.216, 543.885], ["M9", 150.216, 531.885], ["M9", 150.216, 537.885], ["M9", 150.216, 543.885], ["M9", 22.216, 556.885], ["M9", 22.216, 562.885], ["M9", 22.216, 568.885], ["M9", 30.216, 556.885], ["M9", 30.216, 562.885], ["M9", 30.216, 568.885], ["M9", 102.216, 556.885], ["M9", 102.216, 562.885], ["M9", 102.216, 568.885], ["M9", 110.216, 556.885], ["M9", 110.216, 562.885], ["M9", 110.216, 568.885], ["M9", 182.216, 556.885], ["M9", 182.216, 562.885], ["M9", 182.216, 568.885], ["M9", 190.216, 556.885], ["M9", 190.216, 562.885], ["M9", 190.216, 568.885], ["M9", 62.216, 581.885], ["M9", 62.216, 587.885], ["M9", 62.216, 593.885], ["M9", 70.216, 581.885], ["M9", 70.216, 587.885], ["M9", 70.216, 593.885], ["M9", 142.216, 581.885], ["M9", 142.216, 587.885], ["M9", 142.216, 593.885], ["M9", 150.216, 581.885], ["M9", 150.216, 587.885], ["M9", 150.216, 593.885], ["M9", 22.216, 606.885], ["M9", 22.216, 612.885], ["M9", 22.216, 618.885], ["M9", 30.216, 606.885], ["M9", 30.216, 612.885], ["M9", 30.216, 618.885], ["M9", 102.216, 606.885], ["M9", 102.216, 612.885], ["M9", 102.216, 618.885], ["M9", 110.216, 606.885], ["M9", 110.216, 612.885], ["M9", 110.216, 618.885], ["M9", 182.216, 606.885], ["M9", 182.216, 612.885], ["M9", 182.216, 618.885], ["M9", 190.216, 606.885], ["M9", 190.216, 612.885], ["M9", 190.216, 618.885], ["M9", 62.216, 631.885], ["M9", 62.216, 637.885], ["M9", 62.216, 643.885], ["M9", 70.216, 631.885], ["M9", 70.216, 637.885], ["M9", 70.216, 643.885], ["M9", 142.216, 631.885], ["M9", 142.216, 637.885], ["M9", 142.216, 643.885], ["M9", 150.216, 631.885], ["M9", 150.216, 637.885], ["M9", 150.216, 643.885], ["M9", 22.216, 656.885], ["M9", 22.216, 662.885], ["M9", 22.216, 668.885], ["M9", 30.216, 656.885], ["M9", 30.216, 662.885], ["M9", 30.216, 668.885], ["M9", 102.216, 656.885], ["M9", 102.216, 662.885], ["M9", 102.216, 668.885], ["M9", 110.216, 656.885], ["M9", 110.216, 662.885], ["M9", 110.216, 668.885], ["M9", 182.216, 656.885], ["M9", 182.216, 662.885], ["M9", 182.216, 668.885], ["M9", 190.216, 656.885], ["M9", 190.216, 662.885], ["M9", 190.216, 668.885], ["M9", 62.216, 681.885], ["M9", 62.216, 687.885], ["M9", 62.216, 693.885], ["M9", 70.216, 681.885], ["M9", 70.216, 687.885], ["M9", 70.216, 693.885], ["M9", 142.216, 681.885], ["M9", 142.216, 687.885], ["M9", 142.216, 693.885], ["M9", 150.216, 681.885], ["M9", 150.216, 687.885], ["M9", 150.216, 693.885], ["M9", 22.216, 706.885], ["M9", 22.216, 712.885], ["M9", 22.216, 718.885], ["M9", 30.216, 706.885], ["M9", 30.216, 712.885], ["M9", 30.216, 718.885], ["M9", 102.216, 706.885], ["M9", 102.216, 712.885], ["M9", 102.216, 718.885], ["M9", 110.216, 706.885], ["M9", 110.216, 712.885], ["M9", 110.216, 718.885], ["M9", 182.216, 706.885], ["M9", 182.216, 712.885], ["M9", 182.216, 718.885], ["M9", 190.216, 706.885], ["M9", 190.216, 712.885], ["M9", 190.216, 718.885], ["M9", 62.216, 731.885], ["M9", 62.216, 737.885], ["M9", 62.216, 743.885], ["M9", 70.216, 731.885], ["M9", 70.216, 737.885], ["M9", 70.216, 743.885], ["M9", 142.216, 731.885], ["M9", 142.216, 737.885], ["M9", 142.216, 743.885], ["M9", 150.216, 731.885], ["M9", 150.216, 737.885], ["M9", 150.216, 743.885], ["M9", 22.216, 756.885], ["M9", 22.216, 762.885], ["M9", 22.216, 768.885], ["M9", 30.216, 756.885], ["M9", 30.216, 762.885], ["M9", 30.216, 768.885], ["M9", 102.216, 756.885], ["M9", 102.216, 762.885], ["M9", 102.216, 768.885], ["M9", 110.216, 756.885], ["M9", 110.216, 762.885], ["M9", 110.216, 768.885], ["M9", 182.216, 756.885], ["M9", 182.216, 762.885], ["M9", 182.216, 768.885], ["M9", 190.216, 756.885], ["M9", 190.216, 762.885], ["M9", 190.216, 768.885], ["M9", 62.216, 781.885], ["M9", 62.216, 787.885], ["M9", 62.216, 793.885], ["M9", 70.216, 781.885], ["M9", 70.216, 787.885], ["M9", 70.216, 793.885], ["M9", 142.216, 781.885], ["M9", 142.216, 787.885], ["M9", 142.216, 793.885], ["M9", 150.216, 781.885], ["M9", 150.216, 787.885], ["M9", 150.216, 793.885], ["M9", 22.216, 806.885], ["M9", 22.216, 812.885], ["M9", 22.216, 818.885], ["M9", 30.216, 806.885], ["M9", 30.216, 812.885], ["M9", 30.216, 818.885], ["M9", 102.216, 806.885], ["M9", 102.216, 812.885], ["M9", 102.216, 818.885], ["M9", 110.216, 806.885], ["M9", 110.216, 812.885], ["M9", 110.216, 818.885], ["M9", 182.216, 806.885], ["M9", 182.216, 812.885], ["M9", 182.216, 818.885], ["M9", 190.216, 806.885], ["M9", 190.216, 812.885], ["M9", 190.216, 818.885], ["M9", 62.216, 831.885], ["M9", 62.216, 837.885], ["M9", 62.216, 843.885], ["M9", 70.216, 831.885], ["M9", 70.216, 837.885], ["M9", 70.216, 843.885], ["M9", 142.216, 831.885], ["M9", 142.216, 837.885], ["M9", 142.216, 843.885], ["M9", 150.216, 831.885], ["M9", 150.216, 837.885], ["M9", 150.216, 843.885]]
sources.VSS = [["M9", 58.216, 6.885], ["M9", 58.216, 12.885], ["M9", 58.216, 18.885], ["M9", 66.216, 6.885], ["M9", 66.216, 12.885], ["M9", 66.216, 18.885], ["M9", 138.216, 6.885], ["M9", 138.216, 12.885], ["M9", 138.216, 18.885], ["M9", 146.216, 6.885], ["M9", 146.216, 12.885], ["M9", 146.216, 18.885], ["M9", 18.216, 31.885], ["M9", 18.216, 37.885], ["M9", 18.216, 43.885], ["M9", 26.216, 31.885], ["M9", 26.216, 37.885], ["M9", 26.216, 43.885], ["M9", 98.216, 31.885], ["M9", 98.216, 37.885], ["M9", 98.216, 43.885], ["M9", 106.216, 31.885], ["M9", 106.216, 37.885], ["M9", 106.216, 43.885], ["M9", 178.216, 31.885], ["M9", 178.216, 37.885], ["M9", 178.216, 43.885], ["M9", 186.216, 31.885], ["M9", 186.216, 37.885], ["M9", 186.216, 43.885], ["M9", 58.216, 56.885], ["M9", 58.216, 62.885], ["M9", 58.216, 68.885], ["M9", 66.216, 56.885], ["M9", 66.216, 62.885], ["M9", 66.216, 68.885], ["M9", 138.216, 56.885], ["M9", 138.216, 62.885], ["M9", 138.216, 68.885], ["M9", 146.216, 56.885], ["M9", 146.216, 62.885], ["M9", 146.216, 68.885], ["M9", 18.216, 81.885], ["M9", 18.216, 87.885], ["M9", 18.216, 93.885], ["M9", 26.216, 81.885], ["M9", 26.216, 87.885], ["M9", 26.216, 93.885], ["M9", 98.216, 81.885], ["M9", 98.216, 87.885], ["M9", 98.216, 93.885], ["M9", 106.216, 81.885], ["M9", 106.216, 87.885], ["M9", 106.216, 93.885], ["M9", 178.216, 81.885], ["M9", 178.216, 87.885], ["M9", 178.216, 93.885], ["M9", 186.216, 81.885], ["M9", 186.216, 87.885], ["M9", 186.216, 93.885], ["M9", 58.216, 106.885], ["M9", 58.216, 112.885], ["M9", 58.216, 118.885], ["M9", 66.216, 106.885], ["M9", 66.216, 112.885], ["M9", 66.216, 118.885], ["M9", 138.216, 106.885], ["M9", 138.216, 112.885], ["M9", 138.216, 118.885], ["M9", 146.216, 106.885], ["M9", 146.216, 112.885], ["M9", 146.216, 118.885], ["M9", 18.216, 131.885], ["M9", 18.216, 137.885], ["M9", 18.216, 143.885], ["M9", 26.216, 131.885], ["M9", 26.216, 137.885], ["M9", 26.216, 143.885], ["M9", 98.216, 131.885], ["M9", 98.216, 137.885], ["M9", 98.216, 143.885], ["M9", 106.216, 131.885], ["M9", 106.216, 137.885], ["M9", 106.216, 143.885], ["M9", 178.216, 131.885], ["M9", 178.216, 137.885], ["M9", 178.216, 143.885], ["M9", 186.216, 131.885], ["M9", 186.216, 137.885], ["M9", 186.216, 143.885], ["M9", 58.216, 156.885], ["M9", 58.216, 162.885], ["M9", 58.216, 168.885], ["M9", 66.216, 156.885], ["M9", 66.216, 162.885], ["M9", 66.216, 168.885], ["M9", 138.216, 156.885], ["M9", 138.216, 162.885], ["M9", 138.216, 168.885], ["M9", 146.216, 156.885], ["M9", 146.216, 162.885], ["M9", 146.216, 168.885], ["M9", 18.216, 181.885], ["M9", 18.216, 187.885], ["M9", 18.216, 193.885], ["M9", 26.216, 181.885], ["M9", 26.216, 187.885], ["M9", 26.216, 193.885], ["M9", 98.216, 181.885], ["M9", 98.216, 187.885], ["M9", 98.216, 193.885], ["M9", 106.216, 181.885], ["M9", 106.216, 187.885], ["M9", 106.216, 193.885], ["M9", 178.216, 181.885], ["M9", 178.216, 187.885], ["M9", 178.216, 193.885], ["M9", 186.216, 181.885], ["M9", 186.216, 187.885], ["M9", 186.216, 193.885], ["M9", 58.216, 206.885], ["M9", 58.216, 212.885], ["M9", 58.216, 218.885], ["M9", 66.216, 206.885], ["M9", 66.216, 212.885], ["M9", 66.216, 218.885], ["M9", 138.216, 206.885], ["M9", 138.216, 212.885], ["M9", 138.216, 218.885], ["M9", 146.216, 206.885], ["M9", 146.216, 212.885], ["M9", 146.216, 218.885], ["M9", 18.216, 231.885], ["M9", 18.216, 237.885], ["M9", 18.216, 243.885], ["M9", 26.216, 231.885], ["M9", 26.216, 237.885], ["M9", 26.216, 243.885], ["M9", 98.216, 231.885], ["M9", 98.216, 237.885], ["M9", 98.216, 243.885], ["M9", 106.216, 231.885], ["M9", 106.216, 237.885], ["M9", 106.216, 243.885], ["M9", 178.216, 231.885], ["M9", 178.216, 237.885], ["M9", 178.216, 243.885], ["M9", 186.216, 231.885], ["M9", 186.216, 237.885], ["M9", 186.216, 243.885], ["M9", 58.216, 256.885], ["M9", 58.216, 262.885], ["M9", 58.216, 268.885], ["M9", 66.216, 256.885], ["M9", 66.216, 262.885], ["M9", 66.216, 268.885], ["M9", 138.216, 256.885], ["M9", 138.216, 262.885], ["M9", 138.216, 268.885], ["M9", 146.216, 256.885], ["M9", 146.216, 262.885], ["M9", 146.216, 268.885], ["M9", 18.216, 281.885], ["M9", 18.216, 287.885], ["M9", 18.216, 293.885], ["M9", 26.216, 281.885], ["M9", 26.216, 287.885], ["M9", 26.216, 293.885], ["M9", 98.216, 281.885], ["M9", 98.216, 287.885], ["M9", 98.216, 293.885], ["M9", 106.216, 281.885], ["M9", 106.216, 287.885], ["M9", 106.216, 293.885], ["M9", 178.216, 281.885], ["M9", 178.216, 287.885], ["M9", 178.216, 293.885], ["M9", 186.216, 281.885], ["M9", 186.216, 287.885], ["M9", 186.216, 293.885], ["M9", 58.216, 306.885], ["M9", 58.216, 312.885], ["M9", 58.216, 318.885], ["M9", 66.216, 306.885], ["M9", 66.216, 312.885], ["M9", 66.216, 318.885], ["M9", 138.216, 306.885], ["M9", 138.216, 312.885], ["M9", 138.216, 318.885], ["M9", 146.216, 306.885], ["M9", 146.216, 312.885], ["M9", 146.216, 318.885], ["M9", 18.216, 331.885], ["M9", 18.216, 337.885], ["M9", 18.216, 343.885], ["M9", 26.216, 331.885], ["M9", 26.216, 337.885], ["M9", 26.216, 343.885], ["M9", 98.216, 331.885], ["M9", 98.216, 337.885], ["M9", 98.216, 343.885], ["M9", 106.216, 331.885], ["M9", 106.216, 337.885], ["M9", 106.216, 343.885], ["M9", 178.216, 331.885], ["M9", 178.216, 337.885], ["M9", 178.216, 343.885], ["M9", 186.216, 331.885], ["M9", 186.216, 337.885], ["M9", 186.216, 343.885], ["M9", 58.216, 356.885], ["M9", 58.216, 362.885], ["M9", 58.216, 368.885], ["M9", 66.216, 356.885], ["M9", 66.216, 362.885], ["M9", 66.216, 368.885], ["M9", 138.216, 356.885], ["M9", 138.216, 362.885], ["M9", 138.216, 368.885], ["M9", 146.216, 356.885], ["M9", 146.216, 362.885], ["M9", 146.216, 368.885], ["M9", 18.216, 381.885], ["M9", 18.216, 387.885], ["M9", 18.216, 393.885], ["M9", 26.216, 381.885], ["M9", 26.216, 387.885], ["M9", 26.216, 393.885], ["M9", 98.216, 381.885], ["M9", 98.216, 387.885], ["M9", 98.216, 393.885], ["M9", 106.216, 381.885], ["M9", 106.216, 387.885], ["M9", 106.216, 393.885], ["M9", 178.216, 381.885], ["M9", 178.216, 387.885], ["M9", 178.216, 393.885], ["M9", 186.216, 381.885], ["M9", 186.216, 387.885], ["M9", 186.216, 393.885], ["M9", 58.216, 406.885], ["M9", 58.216, 412.885], ["M9", 58.216, 418.885], ["M9", 66.216, 406.885], ["M9", 66.216, 412.885], ["M9", 66.216, 418.885], ["M9", 138.216, 406.885], ["M9", 138.216, 412.885], ["M9", 138.216, 418.885], ["M9", 146.216, 406.885], ["M9", 146.216, 412.885], ["M9", 146.216, 418.885], ["M9", 18.216, 431.885], ["M9", 18.216, 437.885], ["M9", 18.216, 443.885], ["M9", 26.216, 431.885], ["M9", 26.216, 437.885], ["M9", 26.216, 443.885], ["M9", 98.216, 431.885], ["M9", 98.216, 437.885], ["M9", 98.216, 443.885], ["M9", 106.216, 431.885], ["M9", 106.216, 437.885], ["M9", 106.216, 443.885], ["M9", 178.216, 431.885], ["M9", 178.216, 437.885], ["M9", 178.216, 443.885], ["M9", 186.216, 431.885], ["M9", 186.216, 437.885], ["M9", 186.216, 443.885], ["M9", 58.216, 456.885], ["M9", 58.216, 462.885], ["M9", 58.216, 468.885], ["M9", 66.216, 456.885], ["M9", 66.216, 462.885], ["M9", 66.216, 468.885], ["M9", 138.216, 456.885], ["M9", 138.216, 462.885], ["M9", 138.216, 468.885], ["M9", 146.216, 456.885], ["M9", 146.216, 462.885], ["M9", 146.216, 468.885], ["M9", 18.216, 481.885], ["M9", 18.216, 487.885], ["M9", 18.216, 493.885], ["M9", 26.216, 481.885], ["M9", 26.216, 487.885], ["M9", 26.216, 493.885], ["M9", 98.216, 481.885], ["M9", 98.216, 487.885], ["M9", 98.216, 493.885], ["M9", 106.216, 481.885], ["M9", 106.216, 487.885], ["M9", 106.216, 493.885], ["M9", 178.216, 481.885], ["M9", 178.216, 487.885], ["M9", 178.216, 493.885], ["M9", 186.216, 481.885], ["M9", 186.216, 487.885], ["M9", 186.216, 493.885], ["M9", 58.216, 506.885], ["M9", 58.216, 512.885], ["M9", 58.216, 518.885], ["M9", 66.216, 506.885], ["M9", 66.216, 512.885], ["M9", 66.216, 518.885], ["M9", 138.216, 506.885], ["M9", 138.216, 512.885], ["M9", 138.216, 518.885], ["M9", 146.216, 506.885], ["M9", 146.216, 512.885], ["M9", 146.216, 518.885], ["M9", 18.216, 531.885], ["M9", 18.216, 537.885], ["M9", 18.216, 543.885], ["M9", 26.216, 531.885], ["M9", 26.216, 537.885], ["M9", 26.216, 543.885], ["M9", 98.216, 531.885], ["M9", 98.216, 537.885], ["M9", 98.216, 543.885], ["M9", 106.216, 531.885], ["M9", 106.216, 537.885], ["M9", 106.216, 543.885], ["M9", 178.216, 531.885], ["M9", 178.216, 537.885], ["M9", 178.216, 543.885], ["M9", 186.216, 531.885], ["M9", 186.216, 537.885], ["M9", 186.216, 543.885], ["M9", 58.216, 556.885], ["M9", 58.216, 562.885], ["M9", 58.216, 568.885], ["M9", 66.216, 556.885], ["M9", 66.216, 562.885], ["M9", 66.216, 568.885], ["M9", 138.216, 556.885], ["M9", 138.216, 562.885], ["M9", 138.216, 568.885], ["M9", 146.216, 556.885], ["M9", 146.216, 562.885], ["M9", 146.216, 568.885], ["M9", 18.216, 581.885], ["M9", 18.216, 587.885], ["M9", 18.216, 593.885], ["M9", 26.216, 581.885], ["M9", 26.216, 587.885], ["M9", 26.216, 593.885], ["M9", 98.216, 581.885], ["M9", 98.216, 587.885], ["M9", 98.216, 593.885], ["M9", 106.216, 581.885], ["M9", 106.216, 587.885], ["M9", 106.216, 593.885], ["M9", 178.216, 581.885], ["M9", 178.216, 587.885], ["M9", 178.216, 593.885], ["M9", 186.216, 581.885], ["M9", 186.216, 587.885], ["M9", 186.216, 593.885], ["M9", 58.216, 606.885], ["M9", 58.216, 612.885], ["M9", 58.216, 618.885], ["M9", 66.216, 606.885], ["M9", 66.216, 612.885], ["M9", 66.216, 618.885], ["M9", 138.216, 606.885], ["M9", 138.216, 612.885], ["M9", 138.216, 618.885], ["M9", 146.216, 606.885], ["M9", 146.216, 612.885], ["M9", 146.216, 618.885], ["M9", 18.216, 631.885], ["M9", 18.216, 637.885], ["M9", 18.216, 643.885], ["M9", 26.216, 631.885], ["M9", 26.216, 637.885], ["M9", 26.216, 643.885], ["M9", 98.216, 631.885], ["M9", 98.216, 637.885], ["M9", 98.216, 643.885], ["M9", 106.216, 631.885], ["M9", 106.216, 637.885], ["M9", 106.216, 643.885], ["M9", 178.216, 631.885], ["M9", 178.216, 637.885], ["M9", 178.216, 643.885], ["M9", 186.216, 631.885], ["M9", 186.216, 637.885], ["M9", 186.216, 643.885], ["M9", 58.216, 656.885], ["M9", 58.216, 662.885], ["M9", 58.216, 668.885], ["M9", 66.216, 656.885], ["M9", 66.216, 662.885], ["M9", 66.216, 668.885], ["M9", 138.216, 656.885], ["M9", 138.216, 662.885], ["M9", 138.216, 668.885], ["M9", 146.216, 656.885], ["M9", 146.216, 662.885], ["M9", 146.216, 668.885], ["M9", 18.216, 681.885], ["M9", 18.216, 687.885], ["M9", 18.216, 693.885], ["M9", 26.216, 681.885], ["M9", 26.216, 687.885], ["M9", 26.216, 693.885], ["M9", 98.216, 681.885], ["M9", 98.216, 687.885], ["M9", 98.216, 693.885], ["M9", 106.216, 681.885], ["M9", 106.216, 687.885], ["M9", 106.216, 693.885], ["M9", 178.216, 681.885], ["M9", 178.216, 687.885], ["M9", 178.216, 693.885], ["M9", 186.216, 681.885], ["M9", 186.216, 687.885], ["M9", 186.216, 693.885], ["M9", 58.216, 706.885], ["M9", 58.216, 712.885], ["M9", 58.216, 718.885], ["M9", 66.216, 706.885], ["M9", 66.216, 712.885], ["M9", 66.216, 718.885], ["M9", 138.216, 706.885], ["M9", 138.216, 712.885], ["M9", 138.216, 718.885], ["M9", 146.216, 706.885], ["M9", 146.216, 712.885], ["M9", 146.216, 718.885], ["M9", 18.216, 731.885], ["M9", 18.216, 737.885], ["M9", 18.216, 743.885], ["M9", 26.216, 731.885], ["M9", 26.216, 737.885], ["M9", 26.216, 743.885], ["M9", 98.216, 731.885], ["M9", 98.216, 737.885], ["M9", 98.216, 743.885], ["M9", 106.216, 731.885], ["M9", 106.216, 737.885], ["M9", 106.216, 743.885], ["M9", 178.216, 731.885], ["M9", 178.216, 737.885], ["M9", 178.216, 743.885], ["M9", 186.216, 731.885], ["M9", 186.216, 737.885], ["M9", 186.216, 743.885], ["M9", 58.216, 756.885], ["M9", 58.216, 762.885], ["M9", 58.216, 768.885], ["M9", 66.216, 756.885], ["M9", 66.216, 762.885], ["M9", 66.216, 768.885], ["M9", 138.216, 756.885], ["M9", 138.216, 762.885], ["M9", 138.216, 768.885], ["M9", 146.216, 756.885], ["M9", 146.216, 762.885], ["M9", 146.216, 768.885], ["M9", 18.216, 781.885], ["M9", 18.216, 787.885], ["M9", 18.216, 793.885], ["M9", 26.216, 781.885], ["M9", 26.216, 787.885], ["M9", 26.216, 793.885], ["M9", 98.216, 781.885], ["M9", 98.216, 787.885], ["M9", 98.216, 793.885], ["M9", 106.216, 781.885], ["M9", 106.216, 787.885], ["M9", 106.216, 793.885], ["M9", 178.216, 781.885], ["M9", 178.216, 787.885], ["M9", 178.216, 793.885], ["M9", 186.216, 781.885], ["M9", 186.216, 787.885], ["M9", 186.216, 793.885], ["M9", 58.216, 806.885], ["M9", 58.216, 812.885], ["M9", 58.216, 818.885], ["M9", 66.216, 806.885], ["M9", 66.216, 812.885], ["M9", 66.216, 818.885], ["M9", 138.216, 806.885], ["M9", 138.216, 812.885], ["M9", 138.216, 818.885], ["M9", 146.216, 806.885], ["M9", 146.216, 812.885], ["M9", 146.216, 818.885], ["M9", 18.216, 831.885], ["M9", 18.216, 837.885], ["M9", 18.216, 843.885], ["M9", 26.216, 831.885], ["M9", 26.216, 837.885], ["M9", 26.216, 843.885], ["M9", 98.216, 831.885], ["M9", 98.216, 837.885], ["M9", 98.216, 843.885], ["M9", 106.216, 831.885], ["M9", 106.216, 837.885], ["M9", 106.216, 843.885], ["M9", 178.216, 831.885], ["M9", 178.216, 837.885], ["M9", 178.216, 843.885], ["M9", 186.216, 831.885], ["M9", 186.216, 837.885], ["M9", 186.216, 843.885]]

# Scan ports get a fifth of the core period in both modes, and in shift every port is held
# to a fifth of the 10 ns period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["md*_data[0]", "md*_data[1]", "md*_data[2]", "md*_data[3]", "md*_data[4]", "md*_data[5]", "md*_data[6]", "md*_data[7]", "md*_data[8]", "md*_data[9]", "md*_data[10]", "md*_data[11]", "md*_data[12]", "md*_data[13]", "md*_data[14]", "md*_data[15]"]
reason = "bits 15 to 0 of each metadata record are reserved and ignored (Arouca-INT interface, Metadata input)"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every AXI4-Lite write writes the whole register and WSTRB is ignored (Arouca-INT interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "each AXI4-Lite access is one aligned word, so the byte offset is not decoded (Arouca-INT interface, Registers)"
