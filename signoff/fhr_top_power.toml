# M9 feed points of the bump sites for the top's sign-off, written by flow/fhr_top/pdn.tcl;
# signoff/fhr_top_power.toml is a copy (make power-sources), held equal to it by the rebuilt check
[power]
sources.VDD = [["M9", 30.400, 19.000], ["M9", 30.400, 25.000], ["M9", 30.400, 31.000], ["M9", 24.000, 19.000], ["M9", 24.000, 25.000], ["M9", 24.000, 31.000], ["M9", 30.400, 69.000], ["M9", 30.400, 75.000], ["M9", 30.400, 81.000], ["M9", 24.000, 69.000], ["M9", 24.000, 75.000], ["M9", 24.000, 81.000], ["M9", 30.400, 119.000], ["M9", 30.400, 125.000], ["M9", 30.400, 131.000], ["M9", 24.000, 119.000], ["M9", 24.000, 125.000], ["M9", 24.000, 131.000], ["M9", 30.400, 169.000], ["M9", 30.400, 175.000], ["M9", 30.400, 181.000], ["M9", 24.000, 169.000], ["M9", 24.000, 175.000], ["M9", 24.000, 181.000], ["M9", 30.400, 219.000], ["M9", 30.400, 225.000], ["M9", 30.400, 231.000], ["M9", 24.000, 219.000], ["M9", 24.000, 225.000], ["M9", 24.000, 231.000], ["M9", 30.400, 269.000], ["M9", 30.400, 275.000], ["M9", 30.400, 281.000], ["M9", 24.000, 269.000], ["M9", 24.000, 275.000], ["M9", 24.000, 281.000], ["M9", 30.400, 319.000], ["M9", 30.400, 325.000], ["M9", 30.400, 331.000], ["M9", 24.000, 319.000], ["M9", 24.000, 325.000], ["M9", 24.000, 331.000], ["M9", 30.400, 369.000], ["M9", 30.400, 375.000], ["M9", 30.400, 381.000], ["M9", 24.000, 369.000], ["M9", 24.000, 375.000], ["M9", 24.000, 381.000], ["M9", 30.400, 419.000], ["M9", 30.400, 425.000], ["M9", 30.400, 431.000], ["M9", 24.000, 419.000], ["M9", 24.000, 425.000], ["M9", 24.000, 431.000], ["M9", 30.400, 469.000], ["M9", 30.400, 475.000], ["M9", 30.400, 481.000], ["M9", 24.000, 469.000], ["M9", 24.000, 475.000], ["M9", 24.000, 481.000], ["M9", 30.400, 519.000], ["M9", 30.400, 525.000], ["M9", 30.400, 531.000], ["M9", 24.000, 519.000], ["M9", 24.000, 525.000], ["M9", 24.000, 531.000], ["M9", 30.400, 569.000], ["M9", 30.400, 575.000], ["M9", 30.400, 581.000], ["M9", 24.000, 569.000], ["M9", 24.000, 575.000], ["M9", 24.000, 581.000], ["M9", 30.400, 619.000], ["M9", 30.400, 625.000], ["M9", 30.400, 631.000], ["M9", 24.000, 619.000], ["M9", 24.000, 625.000], ["M9", 24.000, 631.000], ["M9", 81.600, 19.000], ["M9", 81.600, 25.000], ["M9", 81.600, 31.000], ["M9", 75.200, 19.000], ["M9", 75.200, 25.000], ["M9", 75.200, 31.000], ["M9", 68.800, 19.000], ["M9", 68.800, 25.000], ["M9", 68.800, 31.000], ["M9", 81.600, 69.000], ["M9", 81.600, 75.000], ["M9", 81.600, 81.000], ["M9", 75.200, 69.000], ["M9", 75.200, 75.000], ["M9", 75.200, 81.000], ["M9", 68.800, 69.000], ["M9", 68.800, 75.000], ["M9", 68.800, 81.000], ["M9", 81.600, 119.000], ["M9", 81.600, 125.000], ["M9", 81.600, 131.000], ["M9", 75.200, 119.000], ["M9", 75.200, 125.000], ["M9", 75.200, 131.000], ["M9", 68.800, 119.000], ["M9", 68.800, 125.000], ["M9", 68.800, 131.000], ["M9", 81.600, 169.000], ["M9", 81.600, 175.000], ["M9", 81.600, 181.000], ["M9", 75.200, 169.000], ["M9", 75.200, 175.000], ["M9", 75.200, 181.000], ["M9", 68.800, 169.000], ["M9", 68.800, 175.000], ["M9", 68.800, 181.000], ["M9", 81.600, 219.000], ["M9", 81.600, 225.000], ["M9", 81.600, 231.000], ["M9", 75.200, 219.000], ["M9", 75.200, 225.000], ["M9", 75.200, 231.000], ["M9", 68.800, 219.000], ["M9", 68.800, 225.000], ["M9", 68.800, 231.000], ["M9", 81.600, 269.000], ["M9", 81.600, 275.000], ["M9", 81.600, 281.000], ["M9", 75.200, 269.000], ["M9", 75.200, 275.000], ["M9", 75.200, 281.000], ["M9", 68.800, 269.000], ["M9", 68.800, 275.000], ["M9", 68.800, 281.000], ["M9", 81.600, 319.000], ["M9", 81.600, 325.000], ["M9", 81.600, 331.000], ["M9", 75.200, 319.000], ["M9", 75.200, 325.000], ["M9", 75.200, 331.000], ["M9", 68.800, 319.000], ["M9", 68.800, 325.000], ["M9", 68.800, 331.000], ["M9", 81.600, 369.000], ["M9", 81.600, 375.000], ["M9", 81.600, 381.000], ["M9", 75.200, 369.000], ["M9", 75.200, 375.000], ["M9", 75.200, 381.000], ["M9", 68.800, 369.000], ["M9", 68.800, 375.000], ["M9", 68.800, 381.000], ["M9", 81.600, 419.000], ["M9", 81.600, 425.000], ["M9", 81.600, 431.000], ["M9", 75.200, 419.000], ["M9", 75.200, 425.000], ["M9", 75.200, 431.000], ["M9", 68.800, 419.000], ["M9", 68.800, 425.000], ["M9", 68.800, 431.000], ["M9", 81.600, 469.000], ["M9", 81.600, 475.000], ["M9", 81.600, 481.000], ["M9", 75.200, 469.000], ["M9", 75.200, 475.000], ["M9", 75.200, 481.000], ["M9", 68.800, 469.000], ["M9", 68.800, 475.000], ["M9", 68.800, 481.000], ["M9", 81.600, 519.000], ["M9", 81.600, 525.000], ["M9", 81.600, 531.000], ["M9", 75.200, 519.000], ["M9", 75.200, 525.000], ["M9", 75.200, 531.000], ["M9", 68.800, 519.000], ["M9", 68.800, 525.000], ["M9", 68.800, 531.000], ["M9", 81.600, 569.000], ["M9", 81.600, 575.000], ["M9", 81.600, 581.000], ["M9", 75.200, 569.000], ["M9", 75.200, 575.000], ["M9", 75.200, 581.000], ["M9", 68.800, 569.000], ["M9", 68.800, 575.000], ["M9", 68.800, 581.000], ["M9", 81.600, 619.000], ["M9", 81.600, 625.000], ["M9", 81.600, 631.000], ["M9", 75.200, 619.000], ["M9", 75.200, 625.000], ["M9", 75.200, 631.000], ["M9", 68.800, 619.000], ["M9", 68.800, 625.000], ["M9", 68.800, 631.000], ["M9", 126.400, 19.000], ["M9", 126.400, 25.000], ["M9", 126.400, 31.000], ["M9", 120.000, 19.000], ["M9", 120.000, 25.000], ["M9", 120.000, 31.000], ["M9", 126.400, 69.000], ["M9", 126.400, 75.000], ["M9", 126.400, 81.000], ["M9", 120.000, 69.000], ["M9", 120.000, 75.000], ["M9", 120.000, 81.000], ["M9", 126.400, 119.000], ["M9", 126.400, 125.000], ["M9", 126.400, 131.000], ["M9", 120.000, 119.000], ["M9", 120.000, 125.000], ["M9", 120.000, 131.000], ["M9", 126.400, 169.000], ["M9", 126.400, 175.000], ["M9", 126.400, 181.000], ["M9", 120.000, 169.000], ["M9", 120.000, 175.000], ["M9", 120.000, 181.000], ["M9", 126.400, 219.000], ["M9", 126.400, 225.000], ["M9", 126.400, 231.000], ["M9", 120.000, 219.000], ["M9", 120.000, 225.000], ["M9", 120.000, 231.000], ["M9", 126.400, 269.000], ["M9", 126.400, 275.000], ["M9", 126.400, 281.000], ["M9", 120.000, 269.000], ["M9", 120.000, 275.000], ["M9", 120.000, 281.000], ["M9", 126.400, 319.000], ["M9", 126.400, 325.000], ["M9", 126.400, 331.000], ["M9", 120.000, 319.000], ["M9", 120.000, 325.000], ["M9", 120.000, 331.000], ["M9", 126.400, 369.000], ["M9", 126.400, 375.000], ["M9", 126.400, 381.000], ["M9", 120.000, 369.000], ["M9", 120.000, 375.000], ["M9", 120.000, 381.000], ["M9", 126.400, 419.000], ["M9", 126.400, 425.000], ["M9", 126.400, 431.000], ["M9", 120.000, 419.000], ["M9", 120.000, 425.000], ["M9", 120.000, 431.000], ["M9", 126.400, 469.000], ["M9", 126.400, 475.000], ["M9", 126.400, 481.000], ["M9", 120.000, 469.000], ["M9", 120.000, 475.000], ["M9", 120.000, 481.000], ["M9", 126.400, 519.000], ["M9", 126.400, 525.000], ["M9", 126.400, 531.000], ["M9", 120.000, 519.000], ["M9", 120.000, 525.000], ["M9", 120.000, 531.000], ["M9", 126.400, 569.000], ["M9", 126.400, 575.000], ["M9", 126.400, 581.000], ["M9", 120.000, 569.000], ["M9", 120.000, 575.000], ["M9", 120.000, 581.000], ["M9", 126.400, 619.000], ["M9", 126.400, 625.000], ["M9", 126.400, 631.000], ["M9", 120.000, 619.000], ["M9", 120.000, 625.000], ["M9", 120.000, 631.000], ["M9", 177.600, 19.000], ["M9", 177.600, 25.000], ["M9", 177.600, 31.000], ["M9", 171.200, 19.000], ["M9", 171.200, 25.000], ["M9", 171.200, 31.000], ["M9", 177.600, 69.000], ["M9", 177.600, 75.000], ["M9", 177.600, 81.000], ["M9", 171.200, 69.000], ["M9", 171.200, 75.000], ["M9", 171.200, 81.000], ["M9", 177.600, 119.000], ["M9", 177.600, 125.000], ["M9", 177.600, 131.000], ["M9", 171.200, 119.000], ["M9", 171.200, 125.000], ["M9", 171.200, 131.000], ["M9", 177.600, 169.000], ["M9", 177.600, 175.000], ["M9", 177.600, 181.000], ["M9", 171.200, 169.000], ["M9", 171.200, 175.000], ["M9", 171.200, 181.000], ["M9", 177.600, 219.000], ["M9", 177.600, 225.000], ["M9", 177.600, 231.000], ["M9", 171.200, 219.000], ["M9", 171.200, 225.000], ["M9", 171.200, 231.000], ["M9", 177.600, 269.000], ["M9", 177.600, 275.000], ["M9", 177.600, 281.000], ["M9", 171.200, 269.000], ["M9", 171.200, 275.000], ["M9", 171.200, 281.000], ["M9", 177.600, 319.000], ["M9", 177.600, 325.000], ["M9", 177.600, 331.000], ["M9", 171.200, 319.000], ["M9", 171.200, 325.000], ["M9", 171.200, 331.000], ["M9", 177.600, 369.000], ["M9", 177.600, 375.000], ["M9", 177.600, 381.000], ["M9", 171.200, 369.000], ["M9", 171.200, 375.000], ["M9", 171.200, 381.000], ["M9", 177.600, 419.000], ["M9", 177.600, 425.000], ["M9", 177.600, 431.000], ["M9", 171.200, 419.000], ["M9", 171.200, 425.000], ["M9", 171.200, 431.000], ["M9", 177.600, 469.000], ["M9", 177.600, 475.000], ["M9", 177.600, 481.000], ["M9", 171.200, 469.000], ["M9", 171.200, 475.000], ["M9", 171.200, 481.000], ["M9", 177.600, 519.000], ["M9", 177.600, 525.000], ["M9", 177.600, 531.000], ["M9", 171.200, 519.000], ["M9", 171.200, 525.000], ["M9", 171.200, 531.000], ["M9", 177.600, 569.000], ["M9", 177.600, 575.000], ["M9", 177.600, 581.000], ["M9", 171.200, 569.000], ["M9", 171.200, 575.000], ["M9", 171.200, 581.000], ["M9", 177.600, 619.000], ["M9", 177.600, 625.000], ["M9", 177.600, 631.000], ["M9", 171.200, 619.000], ["M9", 171.200, 625.000], ["M9", 171.200, 631.000], ["M9", 228.800, 19.000], ["M9", 228.800, 25.000], ["M9", 228.800, 31.000], ["M9", 222.400, 19.000], ["M9", 222.400, 25.000], ["M9", 222.400, 31.000], ["M9", 228.800, 69.000], ["M9", 228.800, 75.000], ["M9", 228.800, 81.000], ["M9", 222.400, 69.000], ["M9", 222.400, 75.000], ["M9", 222.400, 81.000], ["M9", 228.800, 119.000], ["M9", 228.800, 125.000], ["M9", 228.800, 131.000], ["M9", 222.400, 119.000], ["M9", 222.400, 125.000], ["M9", 222.400, 131.000], ["M9", 228.800, 169.000], ["M9", 228.800, 175.000], ["M9", 228.800, 181.000], ["M9", 222.400, 169.000], ["M9", 222.400, 175.000], ["M9", 222.400, 181.000], ["M9", 228.800, 219.000], ["M9", 228.800, 225.000], ["M9", 228.800, 231.000], ["M9", 222.400, 219.000], ["M9", 222.400, 225.000], ["M9", 222.400, 231.000], ["M9", 228.800, 269.000], ["M9", 228.800, 275.000], ["M9", 228.800, 281.000], ["M9", 222.400, 269.000], ["M9", 222.400, 275.000], ["M9", 222.400, 281.000], ["M9", 228.800, 319.000], ["M9", 228.800, 325.000], ["M9", 228.800, 331.000], ["M9", 222.400, 319.000], ["M9", 222.400, 325.000], ["M9", 222.400, 331.000], ["M9", 228.800, 369.000], ["M9", 228.800, 375.000], ["M9", 228.800, 381.000], ["M9", 222.400, 369.000], ["M9", 222.400, 375.000], ["M9", 222.400, 381.000], ["M9", 228.800, 419.000], ["M9", 228.800, 425.000], ["M9", 228.800, 431.000], ["M9", 222.400, 419.000], ["M9", 222.400, 425.000], ["M9", 222.400, 431.000], ["M9", 228.800, 469.000], ["M9", 228.800, 475.000], ["M9", 228.800, 481.000], ["M9", 222.400, 469.000], ["M9", 222.400, 475.000], ["M9", 222.400, 481.000], ["M9", 228.800, 519.000], ["M9", 228.800, 525.000], ["M9", 228.800, 531.000], ["M9", 222.400, 519.000], ["M9", 222.400, 525.000], ["M9", 222.400, 531.000], ["M9", 228.800, 569.000], ["M9", 228.800, 575.000], ["M9", 228.800, 581.000], ["M9", 222.400, 569.000], ["M9", 222.400, 575.000], ["M9", 222.400, 581.000], ["M9", 228.800, 619.000], ["M9", 228.800, 625.000], ["M9", 228.800, 631.000], ["M9", 222.400, 619.000], ["M9", 222.400, 625.000], ["M9", 222.400, 631.000], ["M9", 280.000, 19.000], ["M9", 280.000, 25.000], ["M9", 280.000, 31.000], ["M9", 273.600, 19.000], ["M9", 273.600, 25.000], ["M9", 273.600, 31.000], ["M9", 280.000, 69.000], ["M9", 280.000, 75.000], ["M9", 280.000, 81.000], ["M9", 273.600, 69.000], ["M9", 273.600, 75.000], ["M9", 273.600, 81.000], ["M9", 280.000, 119.000], ["M9", 280.000, 125.000], ["M9", 280.000, 131.000], ["M9", 273.600, 119.000], ["M9", 273.600, 125.000], ["M9", 273.600, 131.000], ["M9", 280.000, 169.000], ["M9", 280.000, 175.000], ["M9", 280.000, 181.000], ["M9", 273.600, 169.000], ["M9", 273.600, 175.000], ["M9", 273.600, 181.000], ["M9", 280.000, 219.000], ["M9", 280.000, 225.000], ["M9", 280.000, 231.000], ["M9", 273.600, 219.000], ["M9", 273.600, 225.000], ["M9", 273.600, 231.000], ["M9", 280.000, 269.000], ["M9", 280.000, 275.000], ["M9", 280.000, 281.000], ["M9", 273.600, 269.000], ["M9", 273.600, 275.000], ["M9", 273.600, 281.000], ["M9", 280.000, 319.000], ["M9", 280.000, 325.000], ["M9", 280.000, 331.000], ["M9", 273.600, 319.000], ["M9", 273.600, 325.000], ["M9", 273.600, 331.000], ["M9", 280.000, 369.000], ["M9", 280.000, 375.000], ["M9", 280.000, 381.000], ["M9", 273.600, 369.000], ["M9", 273.600, 375.000], ["M9", 273.600, 381.000], ["M9", 280.000, 419.000], ["M9", 280.000, 425.000], ["M9", 280.000, 431.000], ["M9", 273.600, 419.000], ["M9", 273.600, 425.000], ["M9", 273.600, 431.000], ["M9", 280.000, 469.000], ["M9", 280.000, 475.000], ["M9", 280.000, 481.000], ["M9", 273.600, 469.000], ["M9", 273.600, 475.000], ["M9", 273.600, 481.000], ["M9", 280.000, 519.000], ["M9", 280.000, 525.000], ["M9", 280.000, 531.000], ["M9", 273.600, 519.000], ["M9", 273.600, 525.000], ["M9", 273.600, 531.000], ["M9", 280.000, 569.000], ["M9", 280.000, 575.000], ["M9", 280.000, 581.000], ["M9", 273.600, 569.000], ["M9", 273.600, 575.000], ["M9", 273.600, 581.000], ["M9", 280.000, 619.000], ["M9", 280.000, 625.000], ["M9", 280.000, 631.000], ["M9", 273.600, 619.000], ["M9", 273.600, 625.000], ["M9", 273.600, 631.000], ["M9", 331.200, 19.000], ["M9", 331.200, 25.000], ["M9", 331.200, 31.000], ["M9", 324.800, 19.000], ["M9", 324.800, 25.000], ["M9", 324.800, 31.000], ["M9", 318.400, 19.000], ["M9", 318.400, 25.000], ["M9", 318.400, 31.000], ["M9", 331.200, 69.000], ["M9", 331.200, 75.000], ["M9", 331.200, 81.000], ["M9", 324.800, 69.000], ["M9", 324.800, 75.000], ["M9", 324.800, 81.000], ["M9", 318.400, 69.000], ["M9", 318.400, 75.000], ["M9", 318.400, 81.000], ["M9", 331.200, 119.000], ["M9", 331.200, 125.000], ["M9", 331.200, 131.000], ["M9", 324.800, 119.000], ["M9", 324.800, 125.000], ["M9", 324.800, 131.000], ["M9", 318.400, 119.000], ["M9", 318.400, 125.000], ["M9", 318.400, 131.000], ["M9", 331.200, 169.000], ["M9", 331.200, 175.000], ["M9", 331.200, 181.000], ["M9", 324.800, 169.000], ["M9", 324.800, 175.000], ["M9", 324.800, 181.000], ["M9", 318.400, 169.000], ["M9", 318.400, 175.000], ["M9", 318.400, 181.000], ["M9", 331.200, 219.000], ["M9", 331.200, 225.000], ["M9", 331.200, 231.000], ["M9", 324.800, 219.000], ["M9", 324.800, 225.000], ["M9", 324.800, 231.000], ["M9", 318.400, 219.000], ["M9", 318.400, 225.000], ["M9", 318.400, 231.000], ["M9", 331.200, 269.000], ["M9", 331.200, 275.000], ["M9", 331.200, 281.000], ["M9", 324.800, 269.000], ["M9", 324.800, 275.000], ["M9", 324.800, 281.000], ["M9", 318.400, 269.000], ["M9", 318.400, 275.000], ["M9", 318.400, 281.000], ["M9", 376.000, 19.000], ["M9", 376.000, 25.000], ["M9", 376.000, 31.000], ["M9", 369.600, 19.000], ["M9", 369.600, 25.000], ["M9", 369.600, 31.000], ["M9", 376.000, 69.000], ["M9", 376.000, 75.000], ["M9", 376.000, 81.000], ["M9", 369.600, 69.000], ["M9", 369.600, 75.000], ["M9", 369.600, 81.000], ["M9", 376.000, 119.000], ["M9", 376.000, 125.000], ["M9", 376.000, 131.000], ["M9", 369.600, 119.000], ["M9", 369.600, 125.000], ["M9", 369.600, 131.000], ["M9", 376.000, 169.000], ["M9", 376.000, 175.000], ["M9", 376.000, 181.000], ["M9", 369.600, 169.000], ["M9", 369.600, 175.000], ["M9", 369.600, 181.000], ["M9", 376.000, 219.000], ["M9", 376.000, 225.000], ["M9", 376.000, 231.000], ["M9", 369.600, 219.000], ["M9", 369.600, 225.000], ["M9", 369.600, 231.000], ["M9", 376.000, 269.000], ["M9", 376.000, 275.000], ["M9", 376.000, 281.000], ["M9", 369.600, 269.000], ["M9", 369.600, 275.000], ["M9", 369.600, 281.000], ["M9", 427.200, 19.000], ["M9", 427.200, 25.000], ["M9", 427.200, 31.000], ["M9", 420.800, 19.000], ["M9", 420.800, 25.000], ["M9", 420.800, 31.000], ["M9", 427.200, 69.000], ["M9", 427.200, 75.000], ["M9", 427.200, 81.000], ["M9", 420.800, 69.000], ["M9", 420.800, 75.000], ["M9", 420.800, 81.000], ["M9", 427.200, 119.000], ["M9", 427.200, 125.000], ["M9", 427.200, 131.000], ["M9", 420.800, 119.000], ["M9", 420.800, 125.000], ["M9", 420.800, 131.000], ["M9", 427.200, 169.000], ["M9", 427.200, 175.000], ["M9", 427.200, 181.000], ["M9", 420.800, 169.000], ["M9", 420.800, 175.000], ["M9", 420.800, 181.000], ["M9", 427.200, 219.000], ["M9", 427.200, 225.000], ["M9", 427.200, 231.000], ["M9", 420.800, 219.000], ["M9", 420.800, 225.000], ["M9", 420.800, 231.000], ["M9", 427.200, 269.000], ["M9", 427.200, 275.000], ["M9", 427.200, 281.000], ["M9", 420.800, 269.000], ["M9", 420.800, 275.000], ["M9", 420.800, 281.000], ["M9", 478.400, 19.000], ["M9", 478.400, 25.000], ["M9", 478.400, 31.000], ["M9", 472.000, 19.000], ["M9", 472.000, 25.000], ["M9", 472.000, 31.000], ["M9", 478.400, 69.000], ["M9", 478.400, 75.000], ["M9", 478.400, 81.000], ["M9", 472.000, 69.000], ["M9", 472.000, 75.000], ["M9", 472.000, 81.000], ["M9", 478.400, 119.000], ["M9", 478.400, 125.000], ["M9", 478.400, 131.000], ["M9", 472.000, 119.000], ["M9", 472.000, 125.000], ["M9", 472.000, 131.000], ["M9", 478.400, 169.000], ["M9", 478.400, 175.000], ["M9", 478.400, 181.000], ["M9", 472.000, 169.000], ["M9", 472.000, 175.000], ["M9", 472.000, 181.000], ["M9", 478.400, 219.000], ["M9", 478.400, 225.000], ["M9", 478.400, 231.000], ["M9", 472.000, 219.000], ["M9", 472.000, 225.000], ["M9", 472.000, 231.000], ["M9", 478.400, 269.000], ["M9", 478.400, 275.000], ["M9", 478.400, 281.000], ["M9", 472.000, 269.000], ["M9", 472.000, 275.000], ["M9", 472.000, 281.000], ["M9", 529.600, 19.000], ["M9", 529.600, 25.000], ["M9", 529.600, 31.000], ["M9", 523.200, 19.000], ["M9", 523.200, 25.000], ["M9", 523.200, 31.000], ["M9", 529.600, 69.000], ["M9", 529.600, 75.000], ["M9", 529.600, 81.000], ["M9", 523.200, 69.000], ["M9", 523.200, 75.000], ["M9", 523.200, 81.000], ["M9", 529.600, 119.000], ["M9", 529.600, 125.000], ["M9", 529.600, 131.000], ["M9", 523.200, 119.000], ["M9", 523.200, 125.000], ["M9", 523.200, 131.000], ["M9", 529.600, 169.000], ["M9", 529.600, 175.000], ["M9", 529.600, 181.000], ["M9", 523.200, 169.000], ["M9", 523.200, 175.000], ["M9", 523.200, 181.000], ["M9", 529.600, 219.000], ["M9", 529.600, 225.000], ["M9", 529.600, 231.000], ["M9", 523.200, 219.000], ["M9", 523.200, 225.000], ["M9", 523.200, 231.000], ["M9", 529.600, 269.000], ["M9", 529.600, 275.000], ["M9", 529.600, 281.000], ["M9", 523.200, 269.000], ["M9", 523.200, 275.000], ["M9", 523.200, 281.000], ["M9", 580.800, 19.000], ["M9", 580.800, 25.000], ["M9", 580.800, 31.000], ["M9", 574.400, 19.000], ["M9", 574.400, 25.000], ["M9", 574.400, 31.000], ["M9", 568.000, 19.000], ["M9", 568.000, 25.000], ["M9", 568.000, 31.000], ["M9", 580.800, 69.000], ["M9", 580.800, 75.000], ["M9", 580.800, 81.000], ["M9", 574.400, 69.000], ["M9", 574.400, 75.000], ["M9", 574.400, 81.000], ["M9", 568.000, 69.000], ["M9", 568.000, 75.000], ["M9", 568.000, 81.000], ["M9", 580.800, 119.000], ["M9", 580.800, 125.000], ["M9", 580.800, 131.000], ["M9", 574.400, 119.000], ["M9", 574.400, 125.000], ["M9", 574.400, 131.000], ["M9", 568.000, 119.000], ["M9", 568.000, 125.000], ["M9", 568.000, 131.000], ["M9", 580.800, 169.000], ["M9", 580.800, 175.000], ["M9", 580.800, 181.000], ["M9", 574.400, 169.000], ["M9", 574.400, 175.000], ["M9", 574.400, 181.000], ["M9", 568.000, 169.000], ["M9", 568.000, 175.000], ["M9", 568.000, 181.000], ["M9", 580.800, 219.000], ["M9", 580.800, 225.000], ["M9", 580.800, 231.000], ["M9", 574.400, 219.000], ["M9", 574.400, 225.000], ["M9", 574.400, 231.000], ["M9", 568.000, 219.000], ["M9", 568.000, 225.000], ["M9", 568.000, 231.000], ["M9", 580.800, 269.000], ["M9", 580.800, 275.000], ["M9", 580.800, 281.000], ["M9", 574.400, 269.000], ["M9", 574.400, 275.000], ["M9", 574.400, 281.000], ["M9", 568.000, 269.000], ["M9", 568.000, 275.000], ["M9", 568.000, 281.000], ["M9", 632.000, 19.000], ["M9", 632.000, 25.000], ["M9", 632.000, 31.000], ["M9", 625.600, 19.000], ["M9", 625.600, 25.000], ["M9", 625.600, 31.000], ["M9", 619.200, 19.000], ["M9", 619.200, 25.000], ["M9", 619.200, 31.000], ["M9", 632.000, 69.000], ["M9", 632.000, 75.000], ["M9", 632.000, 81.000], ["M9", 625.600, 69.000], ["M9", 625.600, 75.000], ["M9", 625.600, 81.000], ["M9", 619.200, 69.000], ["M9", 619.200, 75.000], ["M9", 619.200, 81.000], ["M9", 632.000, 119.000], ["M9", 632.000, 125.000], ["M9", 632.000, 131.000], ["M9", 625.600, 119.000], ["M9", 625.600, 125.000], ["M9", 625.600, 131.000], ["M9", 619.200, 119.000], ["M9", 619.200, 125.000], ["M9", 619.200, 131.000], ["M9", 632.000, 169.000], ["M9", 632.000, 175.000], ["M9", 632.000, 181.000], ["M9", 625.600, 169.000], ["M9", 625.600, 175.000], ["M9", 625.600, 181.000], ["M9", 619.200, 169.000], ["M9", 619.200, 175.000], ["M9", 619.200, 181.000], ["M9", 632.000, 219.000], ["M9", 632.000, 225.000], ["M9", 632.000, 231.000], ["M9", 625.600, 219.000], ["M9", 625.600, 225.000], ["M9", 625.600, 231.000], ["M9", 619.200, 219.000], ["M9", 619.200, 225.000], ["M9", 619.200, 231.000], ["M9", 632.000, 269.000], ["M9", 632.000, 275.000], ["M9", 632.000, 281.000], ["M9", 625.600, 269.000], ["M9", 625.600, 275.000], ["M9", 625.600, 281.000], ["M9", 619.200, 269.000], ["M9", 619.200, 275.000], ["M9", 619.200, 281.000]]
sources.VSS = [["M9", 52.800, 44.000], ["M9", 52.800, 50.000], ["M9", 52.800, 56.000], ["M9", 46.400, 44.000], ["M9", 46.400, 50.000], ["M9", 46.400, 56.000], ["M9", 52.800, 94.000], ["M9", 52.800, 100.000], ["M9", 52.800, 106.000], ["M9", 46.400, 94.000], ["M9", 46.400, 100.000], ["M9", 46.400, 106.000], ["M9", 52.800, 144.000], ["M9", 52.800, 150.000], ["M9", 52.800, 156.000], ["M9", 46.400, 144.000], ["M9", 46.400, 150.000], ["M9", 46.400, 156.000], ["M9", 52.800, 194.000], ["M9", 52.800, 200.000], ["M9", 52.800, 206.000], ["M9", 46.400, 194.000], ["M9", 46.400, 200.000], ["M9", 46.400, 206.000], ["M9", 52.800, 244.000], ["M9", 52.800, 250.000], ["M9", 52.800, 256.000], ["M9", 46.400, 244.000], ["M9", 46.400, 250.000], ["M9", 46.400, 256.000], ["M9", 52.800, 294.000], ["M9", 52.800, 300.000], ["M9", 52.800, 306.000], ["M9", 46.400, 294.000], ["M9", 46.400, 300.000], ["M9", 46.400, 306.000], ["M9", 52.800, 344.000], ["M9", 52.800, 350.000], ["M9", 52.800, 356.000], ["M9", 46.400, 344.000], ["M9", 46.400, 350.000], ["M9", 46.400, 356.000], ["M9", 52.800, 394.000], ["M9", 52.800, 400.000], ["M9", 52.800, 406.000], ["M9", 46.400, 394.000], ["M9", 46.400, 400.000], ["M9", 46.400, 406.000], ["M9", 52.800, 444.000], ["M9", 52.800, 450.000], ["M9", 52.800, 456.000], ["M9", 46.400, 444.000], ["M9", 46.400, 450.000], ["M9", 46.400, 456.000], ["M9", 52.800, 494.000], ["M9", 52.800, 500.000], ["M9", 52.800, 506.000], ["M9", 46.400, 494.000], ["M9", 46.400, 500.000], ["M9", 46.400, 506.000], ["M9", 52.800, 544.000], ["M9", 52.800, 550.000], ["M9", 52.800, 556.000], ["M9", 46.400, 544.000], ["M9", 46.400, 550.000], ["M9", 46.400, 556.000], ["M9", 52.800, 594.000], ["M9", 52.800, 600.000], ["M9", 52.800, 606.000], ["M9", 46.400, 594.000], ["M9", 46.400, 600.000], ["M9", 46.400, 606.000], ["M9", 104.000, 44.000], ["M9", 104.000, 50.000], ["M9", 104.000, 56.000], ["M9", 97.600, 44.000], ["M9", 97.600, 50.000], ["M9", 97.600, 56.000], ["M9", 104.000, 94.000], ["M9", 104.000, 100.000], ["M9", 104.000, 106.000], ["M9", 97.600, 94.000], ["M9", 97.600, 100.000], ["M9", 97.600, 106.000], ["M9", 104.000, 144.000], ["M9", 104.000, 150.000], ["M9", 104.000, 156.000], ["M9", 97.600, 144.000], ["M9", 97.600, 150.000], ["M9", 97.600, 156.000], ["M9", 104.000, 194.000], ["M9", 104.000, 200.000], ["M9", 104.000, 206.000], ["M9", 97.600, 194.000], ["M9", 97.600, 200.000], ["M9", 97.600, 206.000], ["M9", 104.000, 244.000], ["M9", 104.000, 250.000], ["M9", 104.000, 256.000], ["M9", 97.600, 244.000], ["M9", 97.600, 250.000], ["M9", 97.600, 256.000], ["M9", 104.000, 294.000], ["M9", 104.000, 300.000], ["M9", 104.000, 306.000], ["M9", 97.600, 294.000], ["M9", 97.600, 300.000], ["M9", 97.600, 306.000], ["M9", 104.000, 344.000], ["M9", 104.000, 350.000], ["M9", 104.000, 356.000], ["M9", 97.600, 344.000], ["M9", 97.600, 350.000], ["M9", 97.600, 356.000], ["M9", 104.000, 394.000], ["M9", 104.000, 400.000], ["M9", 104.000, 406.000], ["M9", 97.600, 394.000], ["M9", 97.600, 400.000], ["M9", 97.600, 406.000], ["M9", 104.000, 444.000], ["M9", 104.000, 450.000], ["M9", 104.000, 456.000], ["M9", 97.600, 444.000], ["M9", 97.600, 450.000], ["M9", 97.600, 456.000], ["M9", 104.000, 494.000], ["M9", 104.000, 500.000], ["M9", 104.000, 506.000], ["M9", 97.600, 494.000], ["M9", 97.600, 500.000], ["M9", 97.600, 506.000], ["M9", 104.000, 544.000], ["M9", 104.000, 550.000], ["M9", 104.000, 556.000], ["M9", 97.600, 544.000], ["M9", 97.600, 550.000], ["M9", 97.600, 556.000], ["M9", 104.000, 594.000], ["M9", 104.000, 600.000], ["M9", 104.000, 606.000], ["M9", 97.600, 594.000], ["M9", 97.600, 600.000], ["M9", 97.600, 606.000], ["M9", 155.200, 44.000], ["M9", 155.200, 50.000], ["M9", 155.200, 56.000], ["M9", 148.800, 44.000], ["M9", 148.800, 50.000], ["M9", 148.800, 56.000], ["M9", 155.200, 94.000], ["M9", 155.200, 100.000], ["M9", 155.200, 106.000], ["M9", 148.800, 94.000], ["M9", 148.800, 100.000], ["M9", 148.800, 106.000], ["M9", 155.200, 144.000], ["M9", 155.200, 150.000], ["M9", 155.200, 156.000], ["M9", 148.800, 144.000], ["M9", 148.800, 150.000], ["M9", 148.800, 156.000], ["M9", 155.200, 194.000], ["M9", 155.200, 200.000], ["M9", 155.200, 206.000], ["M9", 148.800, 194.000], ["M9", 148.800, 200.000], ["M9", 148.800, 206.000], ["M9", 155.200, 244.000], ["M9", 155.200, 250.000], ["M9", 155.200, 256.000], ["M9", 148.800, 244.000], ["M9", 148.800, 250.000], ["M9", 148.800, 256.000], ["M9", 155.200, 294.000], ["M9", 155.200, 300.000], ["M9", 155.200, 306.000], ["M9", 148.800, 294.000], ["M9", 148.800, 300.000], ["M9", 148.800, 306.000], ["M9", 155.200, 344.000], ["M9", 155.200, 350.000], ["M9", 155.200, 356.000], ["M9", 148.800, 344.000], ["M9", 148.800, 350.000], ["M9", 148.800, 356.000], ["M9", 155.200, 394.000], ["M9", 155.200, 400.000], ["M9", 155.200, 406.000], ["M9", 148.800, 394.000], ["M9", 148.800, 400.000], ["M9", 148.800, 406.000], ["M9", 155.200, 444.000], ["M9", 155.200, 450.000], ["M9", 155.200, 456.000], ["M9", 148.800, 444.000], ["M9", 148.800, 450.000], ["M9", 148.800, 456.000], ["M9", 155.200, 494.000], ["M9", 155.200, 500.000], ["M9", 155.200, 506.000], ["M9", 148.800, 494.000], ["M9", 148.800, 500.000], ["M9", 148.800, 506.000], ["M9", 155.200, 544.000], ["M9", 155.200, 550.000], ["M9", 155.200, 556.000], ["M9", 148.800, 544.000], ["M9", 148.800, 550.000], ["M9", 148.800, 556.000], ["M9", 155.200, 594.000], ["M9", 155.200, 600.000], ["M9", 155.200, 606.000], ["M9", 148.800, 594.000], ["M9", 148.800, 600.000], ["M9", 148.800, 606.000], ["M9", 206.400, 44.000], ["M9", 206.400, 50.000], ["M9", 206.400, 56.000], ["M9", 200.000, 44.000], ["M9", 200.000, 50.000], ["M9", 200.000, 56.000], ["M9", 193.600, 44.000], ["M9", 193.600, 50.000], ["M9", 193.600, 56.000], ["M9", 206.400, 94.000], ["M9", 206.400, 100.000], ["M9", 206.400, 106.000], ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000], ["M9", 193.600, 94.000], ["M9", 193.600, 100.000], ["M9", 193.600, 106.000], ["M9", 206.400, 144.000], ["M9", 206.400, 150.000], ["M9", 206.400, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 150.000], ["M9", 200.000, 156.000], ["M9", 193.600, 144.000], ["M9", 193.600, 150.000], ["M9", 193.600, 156.000], ["M9", 206.400, 194.000], ["M9", 206.400, 200.000], ["M9", 206.400, 206.000], ["M9", 200.000, 194.000], ["M9", 200.000, 200.000], ["M9", 200.000, 206.000], ["M9", 193.600, 194.000], ["M9", 193.600, 200.000], ["M9", 193.600, 206.000], ["M9", 206.400, 244.000], ["M9", 206.400, 250.000], ["M9", 206.400, 256.000], ["M9", 200.000, 244.000], ["M9", 200.000, 250.000], ["M9", 200.000, 256.000], ["M9", 193.600, 244.000], ["M9", 193.600, 250.000], ["M9", 193.600, 256.000], ["M9", 206.400, 294.000], ["M9", 206.400, 300.000], ["M9", 206.400, 306.000], ["M9", 200.000, 294.000], ["M9", 200.000, 300.000], ["M9", 200.000, 306.000], ["M9", 193.600, 294.000], ["M9", 193.600, 300.000], ["M9", 193.600, 306.000], ["M9", 206.400, 344.000], ["M9", 206.400, 350.000], ["M9", 206.400, 356.000], ["M9", 200.000, 344.000], ["M9", 200.000, 350.000], ["M9", 200.000, 356.000], ["M9", 193.600, 344.000], ["M9", 193.600, 350.000], ["M9", 193.600, 356.000], ["M9", 206.400, 394.000], ["M9", 206.400, 400.000], ["M9", 206.400, 406.000], ["M9", 200.000, 394.000], ["M9", 200.000, 400.000], ["M9", 200.000, 406.000], ["M9", 193.600, 394.000], ["M9", 193.600, 400.000], ["M9", 193.600, 406.000], ["M9", 206.400, 444.000], ["M9", 206.400, 450.000], ["M9", 206.400, 456.000], ["M9", 200.000, 444.000], ["M9", 200.000, 450.000], ["M9", 200.000, 456.000], ["M9", 193.600, 444.000], ["M9", 193.600, 450.000], ["M9", 193.600, 456.000], ["M9", 206.400, 494.000], ["M9", 206.400, 500.000], ["M9", 206.400, 506.000], ["M9", 200.000, 494.000], ["M9", 200.000, 500.000], ["M9", 200.000, 506.000], ["M9", 193.600, 494.000], ["M9", 193.600, 500.000], ["M9", 193.600, 506.000], ["M9", 206.400, 544.000], ["M9", 206.400, 550.000], ["M9", 206.400, 556.000], ["M9", 200.000, 544.000], ["M9", 200.000, 550.000], ["M9", 200.000, 556.000], ["M9", 193.600, 544.000], ["M9", 193.600, 550.000], ["M9", 193.600, 556.000], ["M9", 206.400, 594.000], ["M9", 206.400, 600.000], ["M9", 206.400, 606.000], ["M9", 200.000, 594.000], ["M9", 200.000, 600.000], ["M9", 200.000, 606.000], ["M9", 193.600, 594.000], ["M9", 193.600, 600.000], ["M9", 193.600, 606.000], ["M9", 251.200, 44.000], ["M9", 251.200, 50.000], ["M9", 251.200, 56.000], ["M9", 244.800, 44.000], ["M9", 244.800, 50.000], ["M9", 244.800, 56.000], ["M9", 251.200, 94.000], ["M9", 251.200, 100.000], ["M9", 251.200, 106.000], ["M9", 244.800, 94.000], ["M9", 244.800, 100.000], ["M9", 244.800, 106.000], ["M9", 251.200, 144.000], ["M9", 251.200, 150.000], ["M9", 251.200, 156.000], ["M9", 244.800, 144.000], ["M9", 244.800, 150.000], ["M9", 244.800, 156.000], ["M9", 251.200, 194.000], ["M9", 251.200, 200.000], ["M9", 251.200, 206.000], ["M9", 244.800, 194.000], ["M9", 244.800, 200.000], ["M9", 244.800, 206.000], ["M9", 251.200, 244.000], ["M9", 251.200, 250.000], ["M9", 251.200, 256.000], ["M9", 244.800, 244.000], ["M9", 244.800, 250.000], ["M9", 244.800, 256.000], ["M9", 251.200, 294.000], ["M9", 251.200, 300.000], ["M9", 251.200, 306.000], ["M9", 244.800, 294.000], ["M9", 244.800, 300.000], ["M9", 244.800, 306.000], ["M9", 251.200, 344.000], ["M9", 251.200, 350.000], ["M9", 251.200, 356.000], ["M9", 244.800, 344.000], ["M9", 244.800, 350.000], ["M9", 244.800, 356.000], ["M9", 251.200, 394.000], ["M9", 251.200, 400.000], ["M9", 251.200, 406.000], ["M9", 244.800, 394.000], ["M9", 244.800, 400.000], ["M9", 244.800, 406.000], ["M9", 251.200, 444.000], ["M9", 251.200, 450.000], ["M9", 251.200, 456.000], ["M9", 244.800, 444.000], ["M9", 244.800, 450.000], ["M9", 244.800, 456.000], ["M9", 251.200, 494.000], ["M9", 251.200, 500.000], ["M9", 251.200, 506.000], ["M9", 244.800, 494.000], ["M9", 244.800, 500.000], ["M9", 244.800, 506.000], ["M9", 251.200, 544.000], ["M9", 251.200, 550.000], ["M9", 251.200, 556.000], ["M9", 244.800, 544.000], ["M9", 244.800, 550.000], ["M9", 244.800, 556.000], ["M9", 251.200, 594.000], ["M9", 251.200, 600.000], ["M9", 251.200, 606.000], ["M9", 244.800, 594.000], ["M9", 244.800, 600.000], ["M9", 244.800, 606.000], ["M9", 302.400, 44.000], ["M9", 302.400, 50.000], ["M9", 302.400, 56.000], ["M9", 296.000, 44.000], ["M9", 296.000, 50.000], ["M9", 296.000, 56.000], ["M9", 302.400, 94.000], ["M9", 302.400, 100.000], ["M9", 302.400, 106.000], ["M9", 296.000, 94.000], ["M9", 296.000, 100.000], ["M9", 296.000, 106.000], ["M9", 302.400, 144.000], ["M9", 302.400, 150.000], ["M9", 302.400, 156.000], ["M9", 296.000, 144.000], ["M9", 296.000, 150.000], ["M9", 296.000, 156.000], ["M9", 302.400, 194.000], ["M9", 302.400, 200.000], ["M9", 302.400, 206.000], ["M9", 296.000, 194.000], ["M9", 296.000, 200.000], ["M9", 296.000, 206.000], ["M9", 302.400, 244.000], ["M9", 302.400, 250.000], ["M9", 302.400, 256.000], ["M9", 296.000, 244.000], ["M9", 296.000, 250.000], ["M9", 296.000, 256.000], ["M9", 302.400, 294.000], ["M9", 302.400, 300.000], ["M9", 302.400, 306.000], ["M9", 296.000, 294.000], ["M9", 296.000, 300.000], ["M9", 296.000, 306.000], ["M9", 302.400, 344.000], ["M9", 302.400, 350.000], ["M9", 302.400, 356.000], ["M9", 296.000, 344.000], ["M9", 296.000, 350.000], ["M9", 296.000, 356.000], ["M9", 302.400, 394.000], ["M9", 302.400, 400.000], ["M9", 302.400, 406.000], ["M9", 296.000, 394.000], ["M9", 296.000, 400.000], ["M9", 296.000, 406.000], ["M9", 302.400, 444.000], ["M9", 302.400, 450.000], ["M9", 302.400, 456.000], ["M9", 296.000, 444.000], ["M9", 296.000, 450.000], ["M9", 296.000, 456.000], ["M9", 302.400, 494.000], ["M9", 302.400, 500.000], ["M9", 302.400, 506.000], ["M9", 296.000, 494.000], ["M9", 296.000, 500.000], ["M9", 296.000, 506.000], ["M9", 302.400, 544.000], ["M9", 302.400, 550.000], ["M9", 302.400, 556.000], ["M9", 296.000, 544.000], ["M9", 296.000, 550.000], ["M9", 296.000, 556.000], ["M9", 302.400, 594.000], ["M9", 302.400, 600.000], ["M9", 302.400, 606.000], ["M9", 296.000, 594.000], ["M9", 296.000, 600.000], ["M9", 296.000, 606.000], ["M9", 353.600, 44.000], ["M9", 353.600, 50.000], ["M9", 353.600, 56.000], ["M9", 347.200, 44.000], ["M9", 347.200, 50.000], ["M9", 347.200, 56.000], ["M9", 353.600, 94.000], ["M9", 353.600, 100.000], ["M9", 353.600, 106.000], ["M9", 347.200, 94.000], ["M9", 347.200, 100.000], ["M9", 347.200, 106.000], ["M9", 353.600, 144.000], ["M9", 353.600, 150.000], ["M9", 353.600, 156.000], ["M9", 347.200, 144.000], ["M9", 347.200, 150.000], ["M9", 347.200, 156.000], ["M9", 353.600, 194.000], ["M9", 353.600, 200.000], ["M9", 353.600, 206.000], ["M9", 347.200, 194.000], ["M9", 347.200, 200.000], ["M9", 347.200, 206.000], ["M9", 353.600, 244.000], ["M9", 353.600, 250.000], ["M9", 353.600, 256.000], ["M9", 347.200, 244.000], ["M9", 347.200, 250.000], ["M9", 347.200, 256.000], ["M9", 353.600, 294.000], ["M9", 353.600, 300.000], ["M9", 353.600, 306.000], ["M9", 347.200, 294.000], ["M9", 347.200, 300.000], ["M9", 347.200, 306.000], ["M9", 404.800, 44.000], ["M9", 404.800, 50.000], ["M9", 404.800, 56.000], ["M9", 398.400, 44.000], ["M9", 398.400, 50.000], ["M9", 398.400, 56.000], ["M9", 404.800, 94.000], ["M9", 404.800, 100.000], ["M9", 404.800, 106.000], ["M9", 398.400, 94.000], ["M9", 398.400, 100.000], ["M9", 398.400, 106.000], ["M9", 404.800, 144.000], ["M9", 404.800, 150.000], ["M9", 404.800, 156.000], ["M9", 398.400, 144.000], ["M9", 398.400, 150.000], ["M9", 398.400, 156.000], ["M9", 404.800, 194.000], ["M9", 404.800, 200.000], ["M9", 404.800, 206.000], ["M9", 398.400, 194.000], ["M9", 398.400, 200.000], ["M9", 398.400, 206.000], ["M9", 404.800, 244.000], ["M9", 404.800, 250.000], ["M9", 404.800, 256.000], ["M9", 398.400, 244.000], ["M9", 398.400, 250.000], ["M9", 398.400, 256.000], ["M9", 404.800, 294.000], ["M9", 404.800, 300.000], ["M9", 404.800, 306.000], ["M9", 398.400, 294.000], ["M9", 398.400, 300.000], ["M9", 398.400, 306.000], ["M9", 456.000, 44.000], ["M9", 456.000, 50.000], ["M9", 456.000, 56.000], ["M9", 449.600, 44.000], ["M9", 449.600, 50.000], ["M9", 449.600, 56.000], ["M9", 443.200, 44.000], ["M9", 443.200, 50.000], ["M9", 443.200, 56.000], ["M9", 456.000, 94.000], ["M9", 456.000, 100.000], ["M9", 456.000, 106.000], ["M9", 449.600, 94.000], ["M9", 449.600, 100.000], ["M9", 449.600, 106.000], ["M9", 443.200, 94.000], ["M9", 443.200, 100.000], ["M9", 443.200, 106.000], ["M9", 456.000, 144.000], ["M9", 456.000, 150.000], ["M9", 456.000, 156.000], ["M9", 449.600, 144.000], ["M9", 449.600, 150.000], ["M9", 449.600, 156.000], ["M9", 443.200, 144.000], ["M9", 443.200, 150.000], ["M9", 443.200, 156.000], ["M9", 456.000, 194.000], ["M9", 456.000, 200.000], ["M9", 456.000, 206.000], ["M9", 449.600, 194.000], ["M9", 449.600, 200.000], ["M9", 449.600, 206.000], ["M9", 443.200, 194.000], ["M9", 443.200, 200.000], ["M9", 443.200, 206.000], ["M9", 456.000, 244.000], ["M9", 456.000, 250.000], ["M9", 456.000, 256.000], ["M9", 449.600, 244.000], ["M9", 449.600, 250.000], ["M9", 449.600, 256.000], ["M9", 443.200, 244.000], ["M9", 443.200, 250.000], ["M9", 443.200, 256.000], ["M9", 456.000, 294.000], ["M9", 456.000, 300.000], ["M9", 456.000, 306.000], ["M9", 449.600, 294.000], ["M9", 449.600, 300.000], ["M9", 449.600, 306.000], ["M9", 443.200, 294.000], ["M9", 443.200, 300.000], ["M9", 443.200, 306.000], ["M9", 507.200, 44.000], ["M9", 507.200, 50.000], ["M9", 507.200, 56.000], ["M9", 500.800, 44.000], ["M9", 500.800, 50.000], ["M9", 500.800, 56.000], ["M9", 494.400, 44.000], ["M9", 494.400, 50.000], ["M9", 494.400, 56.000], ["M9", 507.200, 94.000], ["M9", 507.200, 100.000], ["M9", 507.200, 106.000], ["M9", 500.800, 94.000], ["M9", 500.800, 100.000], ["M9", 500.800, 106.000], ["M9", 494.400, 94.000], ["M9", 494.400, 100.000], ["M9", 494.400, 106.000], ["M9", 507.200, 144.000], ["M9", 507.200, 150.000], ["M9", 507.200, 156.000], ["M9", 500.800, 144.000], ["M9", 500.800, 150.000], ["M9", 500.800, 156.000], ["M9", 494.400, 144.000], ["M9", 494.400, 150.000], ["M9", 494.400, 156.000], ["M9", 507.200, 194.000], ["M9", 507.200, 200.000], ["M9", 507.200, 206.000], ["M9", 500.800, 194.000], ["M9", 500.800, 200.000], ["M9", 500.800, 206.000], ["M9", 494.400, 194.000], ["M9", 494.400, 200.000], ["M9", 494.400, 206.000], ["M9", 507.200, 244.000], ["M9", 507.200, 250.000], ["M9", 507.200, 256.000], ["M9", 500.800, 244.000], ["M9", 500.800, 250.000], ["M9", 500.800, 256.000], ["M9", 494.400, 244.000], ["M9", 494.400, 250.000], ["M9", 494.400, 256.000], ["M9", 507.200, 294.000], ["M9", 507.200, 300.000], ["M9", 507.200, 306.000], ["M9", 500.800, 294.000], ["M9", 500.800, 300.000], ["M9", 500.800, 306.000], ["M9", 494.400, 294.000], ["M9", 494.400, 300.000], ["M9", 494.400, 306.000], ["M9", 552.000, 44.000], ["M9", 552.000, 50.000], ["M9", 552.000, 56.000], ["M9", 545.600, 44.000], ["M9", 545.600, 50.000], ["M9", 545.600, 56.000], ["M9", 552.000, 94.000], ["M9", 552.000, 100.000], ["M9", 552.000, 106.000], ["M9", 545.600, 94.000], ["M9", 545.600, 100.000], ["M9", 545.600, 106.000], ["M9", 552.000, 144.000], ["M9", 552.000, 150.000], ["M9", 552.000, 156.000], ["M9", 545.600, 144.000], ["M9", 545.600, 150.000], ["M9", 545.600, 156.000], ["M9", 552.000, 194.000], ["M9", 552.000, 200.000], ["M9", 552.000, 206.000], ["M9", 545.600, 194.000], ["M9", 545.600, 200.000], ["M9", 545.600, 206.000], ["M9", 552.000, 244.000], ["M9", 552.000, 250.000], ["M9", 552.000, 256.000], ["M9", 545.600, 244.000], ["M9", 545.600, 250.000], ["M9", 545.600, 256.000], ["M9", 552.000, 294.000], ["M9", 552.000, 300.000], ["M9", 552.000, 306.000], ["M9", 545.600, 294.000], ["M9", 545.600, 300.000], ["M9", 545.600, 306.000], ["M9", 603.200, 44.000], ["M9", 603.200, 50.000], ["M9", 603.200, 56.000], ["M9", 596.800, 44.000], ["M9", 596.800, 50.000], ["M9", 596.800, 56.000], ["M9", 603.200, 94.000], ["M9", 603.200, 100.000], ["M9", 603.200, 106.000], ["M9", 596.800, 94.000], ["M9", 596.800, 100.000], ["M9", 596.800, 106.000], ["M9", 603.200, 144.000], ["M9", 603.200, 150.000], ["M9", 603.200, 156.000], ["M9", 596.800, 144.000], ["M9", 596.800, 150.000], ["M9", 596.800, 156.000], ["M9", 603.200, 194.000], ["M9", 603.200, 200.000], ["M9", 603.200, 206.000], ["M9", 596.800, 194.000], ["M9", 596.800, 200.000], ["M9", 596.800, 206.000], ["M9", 603.200, 244.000], ["M9", 603.200, 250.000], ["M9", 603.200, 256.000], ["M9", 596.800, 244.000], ["M9", 596.800, 250.000], ["M9", 596.800, 256.000], ["M9", 603.200, 294.000], ["M9", 603.200, 300.000], ["M9", 603.200, 306.000], ["M9", 596.800, 294.000], ["M9", 596.800, 300.000], ["M9", 596.800, 306.000]]
