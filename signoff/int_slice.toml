# int_slice: the slice partition, hardened once and placed eight times at the top
include = "signoff/int_slice.limits.toml"
design = "designs/int_slice.json"

[files]
synth = "build/int_slice/synth/int_slice.v"
def = "build/int_slice/6_final.def"
gds = "build/int_slice/6_final.gds"

# The top feeds each rail through via stacks from its M9 straps, 8 um apart,
# onto the slice's M6 straps. The drop is taken from those crossings, given
# here in the slice's own coordinates.
[power]
sources.VDD = [
    ["M6", 2.12, 4.164], ["M6", 10.12, 4.164], ["M6", 18.12, 4.164], ["M6", 26.12, 4.164], ["M6", 34.12, 4.164], ["M6", 42.12, 4.164], ["M6", 50.12, 4.164], ["M6", 58.12, 4.164], ["M6", 66.12, 4.164], ["M6", 74.12, 4.164], ["M6", 82.12, 4.164], ["M6", 90.12, 4.164], ["M6", 98.12, 4.164], ["M6", 106.12, 4.164], ["M6", 114.12, 4.164], ["M6", 122.12, 4.164], ["M6", 130.12, 4.164], ["M6", 138.12, 4.164], ["M6", 146.12, 4.164], ["M6", 154.12, 4.164], ["M6", 162.12, 4.164], ["M6", 170.12, 4.164], ["M6", 178.12, 4.164],
    ["M6", 2.12, 6.864], ["M6", 10.12, 6.864], ["M6", 18.12, 6.864], ["M6", 26.12, 6.864], ["M6", 34.12, 6.864], ["M6", 42.12, 6.864], ["M6", 50.12, 6.864], ["M6", 58.12, 6.864], ["M6", 66.12, 6.864], ["M6", 74.12, 6.864], ["M6", 82.12, 6.864], ["M6", 90.12, 6.864], ["M6", 98.12, 6.864], ["M6", 106.12, 6.864], ["M6", 114.12, 6.864], ["M6", 122.12, 6.864], ["M6", 130.12, 6.864], ["M6", 138.12, 6.864], ["M6", 146.12, 6.864], ["M6", 154.12, 6.864], ["M6", 162.12, 6.864], ["M6", 170.12, 6.864], ["M6", 178.12, 6.864],
    ["M6", 2.12, 9.564], ["M6", 10.12, 9.564], ["M6", 18.12, 9.564], ["M6", 26.12, 9.564], ["M6", 34.12, 9.564], ["M6", 42.12, 9.564], ["M6", 50.12, 9.564], ["M6", 58.12, 9.564], ["M6", 66.12, 9.564], ["M6", 74.12, 9.564], ["M6", 82.12, 9.564], ["M6", 90.12, 9.564], ["M6", 98.12, 9.564], ["M6", 106.12, 9.564], ["M6", 114.12, 9.564], ["M6", 122.12, 9.564], ["M6", 130.12, 9.564], ["M6", 138.12, 9.564], ["M6", 146.12, 9.564], ["M6", 154.12, 9.564], ["M6", 162.12, 9.564], ["M6", 170.12, 9.564], ["M6", 178.12, 9.564],
    ["M6", 2.12, 12.264], ["M6", 10.12, 12.264], ["M6", 18.12, 12.264], ["M6", 26.12, 12.264], ["M6", 34.12, 12.264], ["M6", 42.12, 12.264], ["M6", 50.12, 12.264], ["M6", 58.12, 12.264], ["M6", 66.12, 12.264], ["M6", 74.12, 12.264], ["M6", 82.12, 12.264], ["M6", 90.12, 12.264], ["M6", 98.12, 12.264], ["M6", 106.12, 12.264], ["M6", 114.12, 12.264], ["M6", 122.12, 12.264], ["M6", 130.12, 12.264], ["M6", 138.12, 12.264], ["M6", 146.12, 12.264], ["M6", 154.12, 12.264], ["M6", 162.12, 12.264], ["M6", 170.12, 12.264], ["M6", 178.12, 12.264],
    ["M6", 2.12, 14.964], ["M6", 10.12, 14.964], ["M6", 18.12, 14.964], ["M6", 26.12, 14.964], ["M6", 34.12, 14.964], ["M6", 42.12, 14.964], ["M6", 50.12, 14.964], ["M6", 58.12, 14.964], ["M6", 66.12, 14.964], ["M6", 74.12, 14.964], ["M6", 82.12, 14.964], ["M6", 90.12, 14.964], ["M6", 98.12, 14.964], ["M6", 106.12, 14.964], ["M6", 114.12, 14.964], ["M6", 122.12, 14.964], ["M6", 130.12, 14.964], ["M6", 138.12, 14.964], ["M6", 146.12, 14.964], ["M6", 154.12, 14.964], ["M6", 162.12, 14.964], ["M6", 170.12, 14.964], ["M6", 178.12, 14.964],
    ["M6", 2.12, 17.664], ["M6", 10.12, 17.664], ["M6", 18.12, 17.664], ["M6", 26.12, 17.664], ["M6", 34.12, 17.664], ["M6", 42.12, 17.664], ["M6", 50.12, 17.664], ["M6", 58.12, 17.664], ["M6", 66.12, 17.664], ["M6", 74.12, 17.664], ["M6", 82.12, 17.664], ["M6", 90.12, 17.664], ["M6", 98.12, 17.664], ["M6", 106.12, 17.664], ["M6", 114.12, 17.664], ["M6", 122.12, 17.664], ["M6", 130.12, 17.664], ["M6", 138.12, 17.664], ["M6", 146.12, 17.664], ["M6", 154.12, 17.664], ["M6", 162.12, 17.664], ["M6", 170.12, 17.664], ["M6", 178.12, 17.664],
    ["M6", 2.12, 20.364], ["M6", 10.12, 20.364], ["M6", 18.12, 20.364], ["M6", 26.12, 20.364], ["M6", 34.12, 20.364], ["M6", 42.12, 20.364], ["M6", 50.12, 20.364], ["M6", 58.12, 20.364], ["M6", 66.12, 20.364], ["M6", 74.12, 20.364], ["M6", 82.12, 20.364], ["M6", 90.12, 20.364], ["M6", 98.12, 20.364], ["M6", 106.12, 20.364], ["M6", 114.12, 20.364], ["M6", 122.12, 20.364], ["M6", 130.12, 20.364], ["M6", 138.12, 20.364], ["M6", 146.12, 20.364], ["M6", 154.12, 20.364], ["M6", 162.12, 20.364], ["M6", 170.12, 20.364], ["M6", 178.12, 20.364],
    ["M6", 2.12, 23.064], ["M6", 10.12, 23.064], ["M6", 18.12, 23.064], ["M6", 26.12, 23.064], ["M6", 34.12, 23.064], ["M6", 42.12, 23.064], ["M6", 50.12, 23.064], ["M6", 58.12, 23.064], ["M6", 66.12, 23.064], ["M6", 74.12, 23.064], ["M6", 82.12, 23.064], ["M6", 90.12, 23.064], ["M6", 98.12, 23.064], ["M6", 106.12, 23.064], ["M6", 114.12, 23.064], ["M6", 122.12, 23.064], ["M6", 130.12, 23.064], ["M6", 138.12, 23.064], ["M6", 146.12, 23.064], ["M6", 154.12, 23.064], ["M6", 162.12, 23.064], ["M6", 170.12, 23.064], ["M6", 178.12, 23.064],
    ["M6", 2.12, 25.764], ["M6", 10.12, 25.764], ["M6", 18.12, 25.764], ["M6", 26.12, 25.764], ["M6", 34.12, 25.764], ["M6", 42.12, 25.764], ["M6", 50.12, 25.764], ["M6", 58.12, 25.764], ["M6", 66.12, 25.764], ["M6", 74.12, 25.764], ["M6", 82.12, 25.764], ["M6", 90.12, 25.764], ["M6", 98.12, 25.764], ["M6", 106.12, 25.764], ["M6", 114.12, 25.764], ["M6", 122.12, 25.764], ["M6", 130.12, 25.764], ["M6", 138.12, 25.764], ["M6", 146.12, 25.764], ["M6", 154.12, 25.764], ["M6", 162.12, 25.764], ["M6", 170.12, 25.764], ["M6", 178.12, 25.764],
    ["M6", 2.12, 28.464], ["M6", 10.12, 28.464], ["M6", 18.12, 28.464], ["M6", 26.12, 28.464], ["M6", 34.12, 28.464], ["M6", 42.12, 28.464], ["M6", 50.12, 28.464], ["M6", 58.12, 28.464], ["M6", 66.12, 28.464], ["M6", 74.12, 28.464], ["M6", 82.12, 28.464], ["M6", 90.12, 28.464], ["M6", 98.12, 28.464], ["M6", 106.12, 28.464], ["M6", 114.12, 28.464], ["M6", 122.12, 28.464], ["M6", 130.12, 28.464], ["M6", 138.12, 28.464], ["M6", 146.12, 28.464], ["M6", 154.12, 28.464], ["M6", 162.12, 28.464], ["M6", 170.12, 28.464], ["M6", 178.12, 28.464],
    ["M6", 2.12, 31.164], ["M6", 10.12, 31.164], ["M6", 18.12, 31.164], ["M6", 26.12, 31.164], ["M6", 34.12, 31.164], ["M6", 42.12, 31.164], ["M6", 50.12, 31.164], ["M6", 58.12, 31.164], ["M6", 66.12, 31.164], ["M6", 74.12, 31.164], ["M6", 82.12, 31.164], ["M6", 90.12, 31.164], ["M6", 98.12, 31.164], ["M6", 106.12, 31.164], ["M6", 114.12, 31.164], ["M6", 122.12, 31.164], ["M6", 130.12, 31.164], ["M6", 138.12, 31.164], ["M6", 146.12, 31.164], ["M6", 154.12, 31.164], ["M6", 162.12, 31.164], ["M6", 170.12, 31.164], ["M6", 178.12, 31.164],
    ["M6", 2.12, 33.864], ["M6", 10.12, 33.864], ["M6", 18.12, 33.864], ["M6", 26.12, 33.864], ["M6", 34.12, 33.864], ["M6", 42.12, 33.864], ["M6", 50.12, 33.864], ["M6", 58.12, 33.864], ["M6", 66.12, 33.864], ["M6", 74.12, 33.864], ["M6", 82.12, 33.864], ["M6", 90.12, 33.864], ["M6", 98.12, 33.864], ["M6", 106.12, 33.864], ["M6", 114.12, 33.864], ["M6", 122.12, 33.864], ["M6", 130.12, 33.864], ["M6", 138.12, 33.864], ["M6", 146.12, 33.864], ["M6", 154.12, 33.864], ["M6", 162.12, 33.864], ["M6", 170.12, 33.864], ["M6", 178.12, 33.864],
    ["M6", 2.12, 36.564], ["M6", 10.12, 36.564], ["M6", 18.12, 36.564], ["M6", 26.12, 36.564], ["M6", 34.12, 36.564], ["M6", 42.12, 36.564], ["M6", 50.12, 36.564], ["M6", 58.12, 36.564], ["M6", 66.12, 36.564], ["M6", 74.12, 36.564], ["M6", 82.12, 36.564], ["M6", 90.12, 36.564], ["M6", 98.12, 36.564], ["M6", 106.12, 36.564], ["M6", 114.12, 36.564], ["M6", 122.12, 36.564], ["M6", 130.12, 36.564], ["M6", 138.12, 36.564], ["M6", 146.12, 36.564], ["M6", 154.12, 36.564], ["M6", 162.12, 36.564], ["M6", 170.12, 36.564], ["M6", 178.12, 36.564],
    ["M6", 2.12, 39.264], ["M6", 10.12, 39.264], ["M6", 18.12, 39.264], ["M6", 26.12, 39.264], ["M6", 34.12, 39.264], ["M6", 42.12, 39.264], ["M6", 50.12, 39.264], ["M6", 58.12, 39.264], ["M6", 66.12, 39.264], ["M6", 74.12, 39.264], ["M6", 82.12, 39.264], ["M6", 90.12, 39.264], ["M6", 98.12, 39.264], ["M6", 106.12, 39.264], ["M6", 114.12, 39.264], ["M6", 122.12, 39.264], ["M6", 130.12, 39.264], ["M6", 138.12, 39.264], ["M6", 146.12, 39.264], ["M6", 154.12, 39.264], ["M6", 162.12, 39.264], ["M6", 170.12, 39.264], ["M6", 178.12, 39.264],
    ["M6", 2.12, 41.964], ["M6", 10.12, 41.964], ["M6", 18.12, 41.964], ["M6", 26.12, 41.964], ["M6", 34.12, 41.964], ["M6", 42.12, 41.964], ["M6", 50.12, 41.964], ["M6", 58.12, 41.964], ["M6", 66.12, 41.964], ["M6", 74.12, 41.964], ["M6", 82.12, 41.964], ["M6", 90.12, 41.964], ["M6", 98.12, 41.964], ["M6", 106.12, 41.964], ["M6", 114.12, 41.964], ["M6", 122.12, 41.964], ["M6", 130.12, 41.964], ["M6", 138.12, 41.964], ["M6", 146.12, 41.964], ["M6", 154.12, 41.964], ["M6", 162.12, 41.964], ["M6", 170.12, 41.964], ["M6", 178.12, 41.964],
    ["M6", 2.12, 44.664], ["M6", 10.12, 44.664], ["M6", 18.12, 44.664], ["M6", 26.12, 44.664], ["M6", 34.12, 44.664], ["M6", 42.12, 44.664], ["M6", 50.12, 44.664], ["M6", 58.12, 44.664], ["M6", 66.12, 44.664], ["M6", 74.12, 44.664], ["M6", 82.12, 44.664], ["M6", 90.12, 44.664], ["M6", 98.12, 44.664], ["M6", 106.12, 44.664], ["M6", 114.12, 44.664], ["M6", 122.12, 44.664], ["M6", 130.12, 44.664], ["M6", 138.12, 44.664], ["M6", 146.12, 44.664], ["M6", 154.12, 44.664], ["M6", 162.12, 44.664], ["M6", 170.12, 44.664], ["M6", 178.12, 44.664],
    ["M6", 2.12, 47.364], ["M6", 10.12, 47.364], ["M6", 18.12, 47.364], ["M6", 26.12, 47.364], ["M6", 34.12, 47.364], ["M6", 42.12, 47.364], ["M6", 50.12, 47.364], ["M6", 58.12, 47.364], ["M6", 66.12, 47.364], ["M6", 74.12, 47.364], ["M6", 82.12, 47.364], ["M6", 90.12, 47.364], ["M6", 98.12, 47.364], ["M6", 106.12, 47.364], ["M6", 114.12, 47.364], ["M6", 122.12, 47.364], ["M6", 130.12, 47.364], ["M6", 138.12, 47.364], ["M6", 146.12, 47.364], ["M6", 154.12, 47.364], ["M6", 162.12, 47.364], ["M6", 170.12, 47.364], ["M6", 178.12, 47.364],
    ["M6", 2.12, 50.064], ["M6", 10.12, 50.064], ["M6", 18.12, 50.064], ["M6", 26.12, 50.064], ["M6", 34.12, 50.064], ["M6", 42.12, 50.064], ["M6", 50.12, 50.064], ["M6", 58.12, 50.064], ["M6", 66.12, 50.064], ["M6", 74.12, 50.064], ["M6", 82.12, 50.064], ["M6", 90.12, 50.064], ["M6", 98.12, 50.064], ["M6", 106.12, 50.064], ["M6", 114.12, 50.064], ["M6", 122.12, 50.064], ["M6", 130.12, 50.064], ["M6", 138.12, 50.064], ["M6", 146.12, 50.064], ["M6", 154.12, 50.064], ["M6", 162.12, 50.064], ["M6", 170.12, 50.064], ["M6", 178.12, 50.064],
    ["M6", 2.12, 52.764], ["M6", 10.12, 52.764], ["M6", 18.12, 52.764], ["M6", 26.12, 52.764], ["M6", 34.12, 52.764], ["M6", 42.12, 52.764], ["M6", 50.12, 52.764], ["M6", 58.12, 52.764], ["M6", 66.12, 52.764], ["M6", 74.12, 52.764], ["M6", 82.12, 52.764], ["M6", 90.12, 52.764], ["M6", 98.12, 52.764], ["M6", 106.12, 52.764], ["M6", 114.12, 52.764], ["M6", 122.12, 52.764], ["M6", 130.12, 52.764], ["M6", 138.12, 52.764], ["M6", 146.12, 52.764], ["M6", 154.12, 52.764], ["M6", 162.12, 52.764], ["M6", 170.12, 52.764], ["M6", 178.12, 52.764],
    ["M6", 2.12, 55.464], ["M6", 10.12, 55.464], ["M6", 18.12, 55.464], ["M6", 26.12, 55.464], ["M6", 34.12, 55.464], ["M6", 42.12, 55.464], ["M6", 50.12, 55.464], ["M6", 58.12, 55.464], ["M6", 66.12, 55.464], ["M6", 74.12, 55.464], ["M6", 82.12, 55.464], ["M6", 90.12, 55.464], ["M6", 98.12, 55.464], ["M6", 106.12, 55.464], ["M6", 114.12, 55.464], ["M6", 122.12, 55.464], ["M6", 130.12, 55.464], ["M6", 138.12, 55.464], ["M6", 146.12, 55.464], ["M6", 154.12, 55.464], ["M6", 162.12, 55.464], ["M6", 170.12, 55.464], ["M6", 178.12, 55.464],
    ["M6", 2.12, 58.164], ["M6", 10.12, 58.164], ["M6", 18.12, 58.164], ["M6", 26.12, 58.164], ["M6", 34.12, 58.164], ["M6", 42.12, 58.164], ["M6", 50.12, 58.164], ["M6", 58.12, 58.164], ["M6", 66.12, 58.164], ["M6", 74.12, 58.164], ["M6", 82.12, 58.164], ["M6", 90.12, 58.164], ["M6", 98.12, 58.164], ["M6", 106.12, 58.164], ["M6", 114.12, 58.164], ["M6", 122.12, 58.164], ["M6", 130.12, 58.164], ["M6", 138.12, 58.164], ["M6", 146.12, 58.164], ["M6", 154.12, 58.164], ["M6", 162.12, 58.164], ["M6", 170.12, 58.164], ["M6", 178.12, 58.164],
    ["M6", 2.12, 60.864], ["M6", 10.12, 60.864], ["M6", 18.12, 60.864], ["M6", 26.12, 60.864], ["M6", 34.12, 60.864], ["M6", 42.12, 60.864], ["M6", 50.12, 60.864], ["M6", 58.12, 60.864], ["M6", 66.12, 60.864], ["M6", 74.12, 60.864], ["M6", 82.12, 60.864], ["M6", 90.12, 60.864], ["M6", 98.12, 60.864], ["M6", 106.12, 60.864], ["M6", 114.12, 60.864], ["M6", 122.12, 60.864], ["M6", 130.12, 60.864], ["M6", 138.12, 60.864], ["M6", 146.12, 60.864], ["M6", 154.12, 60.864], ["M6", 162.12, 60.864], ["M6", 170.12, 60.864], ["M6", 178.12, 60.864],
    ["M6", 2.12, 63.564], ["M6", 10.12, 63.564], ["M6", 18.12, 63.564], ["M6", 26.12, 63.564], ["M6", 34.12, 63.564], ["M6", 42.12, 63.564], ["M6", 50.12, 63.564], ["M6", 58.12, 63.564], ["M6", 66.12, 63.564], ["M6", 74.12, 63.564], ["M6", 82.12, 63.564], ["M6", 90.12, 63.564], ["M6", 98.12, 63.564], ["M6", 106.12, 63.564], ["M6", 114.12, 63.564], ["M6", 122.12, 63.564], ["M6", 130.12, 63.564], ["M6", 138.12, 63.564], ["M6", 146.12, 63.564], ["M6", 154.12, 63.564], ["M6", 162.12, 63.564], ["M6", 170.12, 63.564], ["M6", 178.12, 63.564],
    ["M6", 2.12, 66.264], ["M6", 10.12, 66.264], ["M6", 18.12, 66.264], ["M6", 26.12, 66.264], ["M6", 34.12, 66.264], ["M6", 42.12, 66.264], ["M6", 50.12, 66.264], ["M6", 58.12, 66.264], ["M6", 66.12, 66.264], ["M6", 74.12, 66.264], ["M6", 82.12, 66.264], ["M6", 90.12, 66.264], ["M6", 98.12, 66.264], ["M6", 106.12, 66.264], ["M6", 114.12, 66.264], ["M6", 122.12, 66.264], ["M6", 130.12, 66.264], ["M6", 138.12, 66.264], ["M6", 146.12, 66.264], ["M6", 154.12, 66.264], ["M6", 162.12, 66.264], ["M6", 170.12, 66.264], ["M6", 178.12, 66.264],
    ["M6", 2.12, 68.964], ["M6", 10.12, 68.964], ["M6", 18.12, 68.964], ["M6", 26.12, 68.964], ["M6", 34.12, 68.964], ["M6", 42.12, 68.964], ["M6", 50.12, 68.964], ["M6", 58.12, 68.964], ["M6", 66.12, 68.964], ["M6", 74.12, 68.964], ["M6", 82.12, 68.964], ["M6", 90.12, 68.964], ["M6", 98.12, 68.964], ["M6", 106.12, 68.964], ["M6", 114.12, 68.964], ["M6", 122.12, 68.964], ["M6", 130.12, 68.964], ["M6", 138.12, 68.964], ["M6", 146.12, 68.964], ["M6", 154.12, 68.964], ["M6", 162.12, 68.964], ["M6", 170.12, 68.964], ["M6", 178.12, 68.964],
    ["M6", 2.12, 71.664], ["M6", 10.12, 71.664], ["M6", 18.12, 71.664], ["M6", 26.12, 71.664], ["M6", 34.12, 71.664], ["M6", 42.12, 71.664], ["M6", 50.12, 71.664], ["M6", 58.12, 71.664], ["M6", 66.12, 71.664], ["M6", 74.12, 71.664], ["M6", 82.12, 71.664], ["M6", 90.12, 71.664], ["M6", 98.12, 71.664], ["M6", 106.12, 71.664], ["M6", 114.12, 71.664], ["M6", 122.12, 71.664], ["M6", 130.12, 71.664], ["M6", 138.12, 71.664], ["M6", 146.12, 71.664], ["M6", 154.12, 71.664], ["M6", 162.12, 71.664], ["M6", 170.12, 71.664], ["M6", 178.12, 71.664],
    ["M6", 2.12, 74.364], ["M6", 10.12, 74.364], ["M6", 18.12, 74.364], ["M6", 26.12, 74.364], ["M6", 34.12, 74.364], ["M6", 42.12, 74.364], ["M6", 50.12, 74.364], ["M6", 58.12, 74.364], ["M6", 66.12, 74.364], ["M6", 74.12, 74.364], ["M6", 82.12, 74.364], ["M6", 90.12, 74.364], ["M6", 98.12, 74.364], ["M6", 106.12, 74.364], ["M6", 114.12, 74.364], ["M6", 122.12, 74.364], ["M6", 130.12, 74.364], ["M6", 138.12, 74.364], ["M6", 146.12, 74.364], ["M6", 154.12, 74.364], ["M6", 162.12, 74.364], ["M6", 170.12, 74.364], ["M6", 178.12, 74.364],
    ["M6", 2.12, 77.064], ["M6", 10.12, 77.064], ["M6", 18.12, 77.064], ["M6", 26.12, 77.064], ["M6", 34.12, 77.064], ["M6", 42.12, 77.064], ["M6", 50.12, 77.064], ["M6", 58.12, 77.064], ["M6", 66.12, 77.064], ["M6", 74.12, 77.064], ["M6", 82.12, 77.064], ["M6", 90.12, 77.064], ["M6", 98.12, 77.064], ["M6", 106.12, 77.064], ["M6", 114.12, 77.064], ["M6", 122.12, 77.064], ["M6", 130.12, 77.064], ["M6", 138.12, 77.064], ["M6", 146.12, 77.064], ["M6", 154.12, 77.064], ["M6", 162.12, 77.064], ["M6", 170.12, 77.064], ["M6", 178.12, 77.064],
    ["M6", 2.12, 79.764], ["M6", 10.12, 79.764], ["M6", 18.12, 79.764], ["M6", 26.12, 79.764], ["M6", 34.12, 79.764], ["M6", 42.12, 79.764], ["M6", 50.12, 79.764], ["M6", 58.12, 79.764], ["M6", 66.12, 79.764], ["M6", 74.12, 79.764], ["M6", 82.12, 79.764], ["M6", 90.12, 79.764], ["M6", 98.12, 79.764], ["M6", 106.12, 79.764], ["M6", 114.12, 79.764], ["M6", 122.12, 79.764], ["M6", 130.12, 79.764], ["M6", 138.12, 79.764], ["M6", 146.12, 79.764], ["M6", 154.12, 79.764], ["M6", 162.12, 79.764], ["M6", 170.12, 79.764], ["M6", 178.12, 79.764],
    ["M6", 2.12, 82.464], ["M6", 10.12, 82.464], ["M6", 18.12, 82.464], ["M6", 26.12, 82.464], ["M6", 34.12, 82.464], ["M6", 42.12, 82.464], ["M6", 50.12, 82.464], ["M6", 58.12, 82.464], ["M6", 66.12, 82.464], ["M6", 74.12, 82.464], ["M6", 82.12, 82.464], ["M6", 90.12, 82.464], ["M6", 98.12, 82.464], ["M6", 106.12, 82.464], ["M6", 114.12, 82.464], ["M6", 122.12, 82.464], ["M6", 130.12, 82.464], ["M6", 138.12, 82.464], ["M6", 146.12, 82.464], ["M6", 154.12, 82.464], ["M6", 162.12, 82.464], ["M6", 170.12, 82.464], ["M6", 178.12, 82.464],
    ["M6", 2.12, 85.164], ["M6", 10.12, 85.164], ["M6", 18.12, 85.164], ["M6", 26.12, 85.164], ["M6", 34.12, 85.164], ["M6", 42.12, 85.164], ["M6", 50.12, 85.164], ["M6", 58.12, 85.164], ["M6", 66.12, 85.164], ["M6", 74.12, 85.164], ["M6", 82.12, 85.164], ["M6", 90.12, 85.164], ["M6", 98.12, 85.164], ["M6", 106.12, 85.164], ["M6", 114.12, 85.164], ["M6", 122.12, 85.164], ["M6", 130.12, 85.164], ["M6", 138.12, 85.164], ["M6", 146.12, 85.164], ["M6", 154.12, 85.164], ["M6", 162.12, 85.164], ["M6", 170.12, 85.164], ["M6", 178.12, 85.164],
    ["M6", 2.12, 87.864], ["M6", 10.12, 87.864], ["M6", 18.12, 87.864], ["M6", 26.12, 87.864], ["M6", 34.12, 87.864], ["M6", 42.12, 87.864], ["M6", 50.12, 87.864], ["M6", 58.12, 87.864], ["M6", 66.12, 87.864], ["M6", 74.12, 87.864], ["M6", 82.12, 87.864], ["M6", 90.12, 87.864], ["M6", 98.12, 87.864], ["M6", 106.12, 87.864], ["M6", 114.12, 87.864], ["M6", 122.12, 87.864], ["M6", 130.12, 87.864], ["M6", 138.12, 87.864], ["M6", 146.12, 87.864], ["M6", 154.12, 87.864], ["M6", 162.12, 87.864], ["M6", 170.12, 87.864], ["M6", 178.12, 87.864],
    ["M6", 2.12, 90.564], ["M6", 10.12, 90.564], ["M6", 18.12, 90.564], ["M6", 26.12, 90.564], ["M6", 34.12, 90.564], ["M6", 42.12, 90.564], ["M6", 50.12, 90.564], ["M6", 58.12, 90.564], ["M6", 66.12, 90.564], ["M6", 74.12, 90.564], ["M6", 82.12, 90.564], ["M6", 90.12, 90.564], ["M6", 98.12, 90.564], ["M6", 106.12, 90.564], ["M6", 114.12, 90.564], ["M6", 122.12, 90.564], ["M6", 130.12, 90.564], ["M6", 138.12, 90.564], ["M6", 146.12, 90.564], ["M6", 154.12, 90.564], ["M6", 162.12, 90.564], ["M6", 170.12, 90.564], ["M6", 178.12, 90.564],
]
sources.VSS = [
    ["M6", 6.12, 3.78], ["M6", 14.12, 3.78], ["M6", 22.12, 3.78], ["M6", 30.12, 3.78], ["M6", 38.12, 3.78], ["M6", 46.12, 3.78], ["M6", 54.12, 3.78], ["M6", 62.12, 3.78], ["M6", 70.12, 3.78], ["M6", 78.12, 3.78], ["M6", 86.12, 3.78], ["M6", 94.12, 3.78], ["M6", 102.12, 3.78], ["M6", 110.12, 3.78], ["M6", 118.12, 3.78], ["M6", 126.12, 3.78], ["M6", 134.12, 3.78], ["M6", 142.12, 3.78], ["M6", 150.12, 3.78], ["M6", 158.12, 3.78], ["M6", 166.12, 3.78], ["M6", 174.12, 3.78], ["M6", 182.12, 3.78],
    ["M6", 6.12, 6.48], ["M6", 14.12, 6.48], ["M6", 22.12, 6.48], ["M6", 30.12, 6.48], ["M6", 38.12, 6.48], ["M6", 46.12, 6.48], ["M6", 54.12, 6.48], ["M6", 62.12, 6.48], ["M6", 70.12, 6.48], ["M6", 78.12, 6.48], ["M6", 86.12, 6.48], ["M6", 94.12, 6.48], ["M6", 102.12, 6.48], ["M6", 110.12, 6.48], ["M6", 118.12, 6.48], ["M6", 126.12, 6.48], ["M6", 134.12, 6.48], ["M6", 142.12, 6.48], ["M6", 150.12, 6.48], ["M6", 158.12, 6.48], ["M6", 166.12, 6.48], ["M6", 174.12, 6.48], ["M6", 182.12, 6.48],
    ["M6", 6.12, 9.18], ["M6", 14.12, 9.18], ["M6", 22.12, 9.18], ["M6", 30.12, 9.18], ["M6", 38.12, 9.18], ["M6", 46.12, 9.18], ["M6", 54.12, 9.18], ["M6", 62.12, 9.18], ["M6", 70.12, 9.18], ["M6", 78.12, 9.18], ["M6", 86.12, 9.18], ["M6", 94.12, 9.18], ["M6", 102.12, 9.18], ["M6", 110.12, 9.18], ["M6", 118.12, 9.18], ["M6", 126.12, 9.18], ["M6", 134.12, 9.18], ["M6", 142.12, 9.18], ["M6", 150.12, 9.18], ["M6", 158.12, 9.18], ["M6", 166.12, 9.18], ["M6", 174.12, 9.18], ["M6", 182.12, 9.18],
    ["M6", 6.12, 11.88], ["M6", 14.12, 11.88], ["M6", 22.12, 11.88], ["M6", 30.12, 11.88], ["M6", 38.12, 11.88], ["M6", 46.12, 11.88], ["M6", 54.12, 11.88], ["M6", 62.12, 11.88], ["M6", 70.12, 11.88], ["M6", 78.12, 11.88], ["M6", 86.12, 11.88], ["M6", 94.12, 11.88], ["M6", 102.12, 11.88], ["M6", 110.12, 11.88], ["M6", 118.12, 11.88], ["M6", 126.12, 11.88], ["M6", 134.12, 11.88], ["M6", 142.12, 11.88], ["M6", 150.12, 11.88], ["M6", 158.12, 11.88], ["M6", 166.12, 11.88], ["M6", 174.12, 11.88], ["M6", 182.12, 11.88],
    ["M6", 6.12, 14.58], ["M6", 14.12, 14.58], ["M6", 22.12, 14.58], ["M6", 30.12, 14.58], ["M6", 38.12, 14.58], ["M6", 46.12, 14.58], ["M6", 54.12, 14.58], ["M6", 62.12, 14.58], ["M6", 70.12, 14.58], ["M6", 78.12, 14.58], ["M6", 86.12, 14.58], ["M6", 94.12, 14.58], ["M6", 102.12, 14.58], ["M6", 110.12, 14.58], ["M6", 118.12, 14.58], ["M6", 126.12, 14.58], ["M6", 134.12, 14.58], ["M6", 142.12, 14.58], ["M6", 150.12, 14.58], ["M6", 158.12, 14.58], ["M6", 166.12, 14.58], ["M6", 174.12, 14.58], ["M6", 182.12, 14.58],
    ["M6", 6.12, 17.28], ["M6", 14.12, 17.28], ["M6", 22.12, 17.28], ["M6", 30.12, 17.28], ["M6", 38.12, 17.28], ["M6", 46.12, 17.28], ["M6", 54.12, 17.28], ["M6", 62.12, 17.28], ["M6", 70.12, 17.28], ["M6", 78.12, 17.28], ["M6", 86.12, 17.28], ["M6", 94.12, 17.28], ["M6", 102.12, 17.28], ["M6", 110.12, 17.28], ["M6", 118.12, 17.28], ["M6", 126.12, 17.28], ["M6", 134.12, 17.28], ["M6", 142.12, 17.28], ["M6", 150.12, 17.28], ["M6", 158.12, 17.28], ["M6", 166.12, 17.28], ["M6", 174.12, 17.28], ["M6", 182.12, 17.28],
    ["M6", 6.12, 19.98], ["M6", 14.12, 19.98], ["M6", 22.12, 19.98], ["M6", 30.12, 19.98], ["M6", 38.12, 19.98], ["M6", 46.12, 19.98], ["M6", 54.12, 19.98], ["M6", 62.12, 19.98], ["M6", 70.12, 19.98], ["M6", 78.12, 19.98], ["M6", 86.12, 19.98], ["M6", 94.12, 19.98], ["M6", 102.12, 19.98], ["M6", 110.12, 19.98], ["M6", 118.12, 19.98], ["M6", 126.12, 19.98], ["M6", 134.12, 19.98], ["M6", 142.12, 19.98], ["M6", 150.12, 19.98], ["M6", 158.12, 19.98], ["M6", 166.12, 19.98], ["M6", 174.12, 19.98], ["M6", 182.12, 19.98],
    ["M6", 6.12, 22.68], ["M6", 14.12, 22.68], ["M6", 22.12, 22.68], ["M6", 30.12, 22.68], ["M6", 38.12, 22.68], ["M6", 46.12, 22.68], ["M6", 54.12, 22.68], ["M6", 62.12, 22.68], ["M6", 70.12, 22.68], ["M6", 78.12, 22.68], ["M6", 86.12, 22.68], ["M6", 94.12, 22.68], ["M6", 102.12, 22.68], ["M6", 110.12, 22.68], ["M6", 118.12, 22.68], ["M6", 126.12, 22.68], ["M6", 134.12, 22.68], ["M6", 142.12, 22.68], ["M6", 150.12, 22.68], ["M6", 158.12, 22.68], ["M6", 166.12, 22.68], ["M6", 174.12, 22.68], ["M6", 182.12, 22.68],
    ["M6", 6.12, 25.38], ["M6", 14.12, 25.38], ["M6", 22.12, 25.38], ["M6", 30.12, 25.38], ["M6", 38.12, 25.38], ["M6", 46.12, 25.38], ["M6", 54.12, 25.38], ["M6", 62.12, 25.38], ["M6", 70.12, 25.38], ["M6", 78.12, 25.38], ["M6", 86.12, 25.38], ["M6", 94.12, 25.38], ["M6", 102.12, 25.38], ["M6", 110.12, 25.38], ["M6", 118.12, 25.38], ["M6", 126.12, 25.38], ["M6", 134.12, 25.38], ["M6", 142.12, 25.38], ["M6", 150.12, 25.38], ["M6", 158.12, 25.38], ["M6", 166.12, 25.38], ["M6", 174.12, 25.38], ["M6", 182.12, 25.38],
    ["M6", 6.12, 28.08], ["M6", 14.12, 28.08], ["M6", 22.12, 28.08], ["M6", 30.12, 28.08], ["M6", 38.12, 28.08], ["M6", 46.12, 28.08], ["M6", 54.12, 28.08], ["M6", 62.12, 28.08], ["M6", 70.12, 28.08], ["M6", 78.12, 28.08], ["M6", 86.12, 28.08], ["M6", 94.12, 28.08], ["M6", 102.12, 28.08], ["M6", 110.12, 28.08], ["M6", 118.12, 28.08], ["M6", 126.12, 28.08], ["M6", 134.12, 28.08], ["M6", 142.12, 28.08], ["M6", 150.12, 28.08], ["M6", 158.12, 28.08], ["M6", 166.12, 28.08], ["M6", 174.12, 28.08], ["M6", 182.12, 28.08],
    ["M6", 6.12, 30.78], ["M6", 14.12, 30.78], ["M6", 22.12, 30.78], ["M6", 30.12, 30.78], ["M6", 38.12, 30.78], ["M6", 46.12, 30.78], ["M6", 54.12, 30.78], ["M6", 62.12, 30.78], ["M6", 70.12, 30.78], ["M6", 78.12, 30.78], ["M6", 86.12, 30.78], ["M6", 94.12, 30.78], ["M6", 102.12, 30.78], ["M6", 110.12, 30.78], ["M6", 118.12, 30.78], ["M6", 126.12, 30.78], ["M6", 134.12, 30.78], ["M6", 142.12, 30.78], ["M6", 150.12, 30.78], ["M6", 158.12, 30.78], ["M6", 166.12, 30.78], ["M6", 174.12, 30.78], ["M6", 182.12, 30.78],
    ["M6", 6.12, 33.48], ["M6", 14.12, 33.48], ["M6", 22.12, 33.48], ["M6", 30.12, 33.48], ["M6", 38.12, 33.48], ["M6", 46.12, 33.48], ["M6", 54.12, 33.48], ["M6", 62.12, 33.48], ["M6", 70.12, 33.48], ["M6", 78.12, 33.48], ["M6", 86.12, 33.48], ["M6", 94.12, 33.48], ["M6", 102.12, 33.48], ["M6", 110.12, 33.48], ["M6", 118.12, 33.48], ["M6", 126.12, 33.48], ["M6", 134.12, 33.48], ["M6", 142.12, 33.48], ["M6", 150.12, 33.48], ["M6", 158.12, 33.48], ["M6", 166.12, 33.48], ["M6", 174.12, 33.48], ["M6", 182.12, 33.48],
    ["M6", 6.12, 36.18], ["M6", 14.12, 36.18], ["M6", 22.12, 36.18], ["M6", 30.12, 36.18], ["M6", 38.12, 36.18], ["M6", 46.12, 36.18], ["M6", 54.12, 36.18], ["M6", 62.12, 36.18], ["M6", 70.12, 36.18], ["M6", 78.12, 36.18], ["M6", 86.12, 36.18], ["M6", 94.12, 36.18], ["M6", 102.12, 36.18], ["M6", 110.12, 36.18], ["M6", 118.12, 36.18], ["M6", 126.12, 36.18], ["M6", 134.12, 36.18], ["M6", 142.12, 36.18], ["M6", 150.12, 36.18], ["M6", 158.12, 36.18], ["M6", 166.12, 36.18], ["M6", 174.12, 36.18], ["M6", 182.12, 36.18],
    ["M6", 6.12, 38.88], ["M6", 14.12, 38.88], ["M6", 22.12, 38.88], ["M6", 30.12, 38.88], ["M6", 38.12, 38.88], ["M6", 46.12, 38.88], ["M6", 54.12, 38.88], ["M6", 62.12, 38.88], ["M6", 70.12, 38.88], ["M6", 78.12, 38.88], ["M6", 86.12, 38.88], ["M6", 94.12, 38.88], ["M6", 102.12, 38.88], ["M6", 110.12, 38.88], ["M6", 118.12, 38.88], ["M6", 126.12, 38.88], ["M6", 134.12, 38.88], ["M6", 142.12, 38.88], ["M6", 150.12, 38.88], ["M6", 158.12, 38.88], ["M6", 166.12, 38.88], ["M6", 174.12, 38.88], ["M6", 182.12, 38.88],
    ["M6", 6.12, 41.58], ["M6", 14.12, 41.58], ["M6", 22.12, 41.58], ["M6", 30.12, 41.58], ["M6", 38.12, 41.58], ["M6", 46.12, 41.58], ["M6", 54.12, 41.58], ["M6", 62.12, 41.58], ["M6", 70.12, 41.58], ["M6", 78.12, 41.58], ["M6", 86.12, 41.58], ["M6", 94.12, 41.58], ["M6", 102.12, 41.58], ["M6", 110.12, 41.58], ["M6", 118.12, 41.58], ["M6", 126.12, 41.58], ["M6", 134.12, 41.58], ["M6", 142.12, 41.58], ["M6", 150.12, 41.58], ["M6", 158.12, 41.58], ["M6", 166.12, 41.58], ["M6", 174.12, 41.58], ["M6", 182.12, 41.58],
    ["M6", 6.12, 44.28], ["M6", 14.12, 44.28], ["M6", 22.12, 44.28], ["M6", 30.12, 44.28], ["M6", 38.12, 44.28], ["M6", 46.12, 44.28], ["M6", 54.12, 44.28], ["M6", 62.12, 44.28], ["M6", 70.12, 44.28], ["M6", 78.12, 44.28], ["M6", 86.12, 44.28], ["M6", 94.12, 44.28], ["M6", 102.12, 44.28], ["M6", 110.12, 44.28], ["M6", 118.12, 44.28], ["M6", 126.12, 44.28], ["M6", 134.12, 44.28], ["M6", 142.12, 44.28], ["M6", 150.12, 44.28], ["M6", 158.12, 44.28], ["M6", 166.12, 44.28], ["M6", 174.12, 44.28], ["M6", 182.12, 44.28],
    ["M6", 6.12, 46.98], ["M6", 14.12, 46.98], ["M6", 22.12, 46.98], ["M6", 30.12, 46.98], ["M6", 38.12, 46.98], ["M6", 46.12, 46.98], ["M6", 54.12, 46.98], ["M6", 62.12, 46.98], ["M6", 70.12, 46.98], ["M6", 78.12, 46.98], ["M6", 86.12, 46.98], ["M6", 94.12, 46.98], ["M6", 102.12, 46.98], ["M6", 110.12, 46.98], ["M6", 118.12, 46.98], ["M6", 126.12, 46.98], ["M6", 134.12, 46.98], ["M6", 142.12, 46.98], ["M6", 150.12, 46.98], ["M6", 158.12, 46.98], ["M6", 166.12, 46.98], ["M6", 174.12, 46.98], ["M6", 182.12, 46.98],
    ["M6", 6.12, 49.68], ["M6", 14.12, 49.68], ["M6", 22.12, 49.68], ["M6", 30.12, 49.68], ["M6", 38.12, 49.68], ["M6", 46.12, 49.68], ["M6", 54.12, 49.68], ["M6", 62.12, 49.68], ["M6", 70.12, 49.68], ["M6", 78.12, 49.68], ["M6", 86.12, 49.68], ["M6", 94.12, 49.68], ["M6", 102.12, 49.68], ["M6", 110.12, 49.68], ["M6", 118.12, 49.68], ["M6", 126.12, 49.68], ["M6", 134.12, 49.68], ["M6", 142.12, 49.68], ["M6", 150.12, 49.68], ["M6", 158.12, 49.68], ["M6", 166.12, 49.68], ["M6", 174.12, 49.68], ["M6", 182.12, 49.68],
    ["M6", 6.12, 52.38], ["M6", 14.12, 52.38], ["M6", 22.12, 52.38], ["M6", 30.12, 52.38], ["M6", 38.12, 52.38], ["M6", 46.12, 52.38], ["M6", 54.12, 52.38], ["M6", 62.12, 52.38], ["M6", 70.12, 52.38], ["M6", 78.12, 52.38], ["M6", 86.12, 52.38], ["M6", 94.12, 52.38], ["M6", 102.12, 52.38], ["M6", 110.12, 52.38], ["M6", 118.12, 52.38], ["M6", 126.12, 52.38], ["M6", 134.12, 52.38], ["M6", 142.12, 52.38], ["M6", 150.12, 52.38], ["M6", 158.12, 52.38], ["M6", 166.12, 52.38], ["M6", 174.12, 52.38], ["M6", 182.12, 52.38],
    ["M6", 6.12, 55.08], ["M6", 14.12, 55.08], ["M6", 22.12, 55.08], ["M6", 30.12, 55.08], ["M6", 38.12, 55.08], ["M6", 46.12, 55.08], ["M6", 54.12, 55.08], ["M6", 62.12, 55.08], ["M6", 70.12, 55.08], ["M6", 78.12, 55.08], ["M6", 86.12, 55.08], ["M6", 94.12, 55.08], ["M6", 102.12, 55.08], ["M6", 110.12, 55.08], ["M6", 118.12, 55.08], ["M6", 126.12, 55.08], ["M6", 134.12, 55.08], ["M6", 142.12, 55.08], ["M6", 150.12, 55.08], ["M6", 158.12, 55.08], ["M6", 166.12, 55.08], ["M6", 174.12, 55.08], ["M6", 182.12, 55.08],
    ["M6", 6.12, 57.78], ["M6", 14.12, 57.78], ["M6", 22.12, 57.78], ["M6", 30.12, 57.78], ["M6", 38.12, 57.78], ["M6", 46.12, 57.78], ["M6", 54.12, 57.78], ["M6", 62.12, 57.78], ["M6", 70.12, 57.78], ["M6", 78.12, 57.78], ["M6", 86.12, 57.78], ["M6", 94.12, 57.78], ["M6", 102.12, 57.78], ["M6", 110.12, 57.78], ["M6", 118.12, 57.78], ["M6", 126.12, 57.78], ["M6", 134.12, 57.78], ["M6", 142.12, 57.78], ["M6", 150.12, 57.78], ["M6", 158.12, 57.78], ["M6", 166.12, 57.78], ["M6", 174.12, 57.78], ["M6", 182.12, 57.78],
    ["M6", 6.12, 60.48], ["M6", 14.12, 60.48], ["M6", 22.12, 60.48], ["M6", 30.12, 60.48], ["M6", 38.12, 60.48], ["M6", 46.12, 60.48], ["M6", 54.12, 60.48], ["M6", 62.12, 60.48], ["M6", 70.12, 60.48], ["M6", 78.12, 60.48], ["M6", 86.12, 60.48], ["M6", 94.12, 60.48], ["M6", 102.12, 60.48], ["M6", 110.12, 60.48], ["M6", 118.12, 60.48], ["M6", 126.12, 60.48], ["M6", 134.12, 60.48], ["M6", 142.12, 60.48], ["M6", 150.12, 60.48], ["M6", 158.12, 60.48], ["M6", 166.12, 60.48], ["M6", 174.12, 60.48], ["M6", 182.12, 60.48],
    ["M6", 6.12, 63.18], ["M6", 14.12, 63.18], ["M6", 22.12, 63.18], ["M6", 30.12, 63.18], ["M6", 38.12, 63.18], ["M6", 46.12, 63.18], ["M6", 54.12, 63.18], ["M6", 62.12, 63.18], ["M6", 70.12, 63.18], ["M6", 78.12, 63.18], ["M6", 86.12, 63.18], ["M6", 94.12, 63.18], ["M6", 102.12, 63.18], ["M6", 110.12, 63.18], ["M6", 118.12, 63.18], ["M6", 126.12, 63.18], ["M6", 134.12, 63.18], ["M6", 142.12, 63.18], ["M6", 150.12, 63.18], ["M6", 158.12, 63.18], ["M6", 166.12, 63.18], ["M6", 174.12, 63.18], ["M6", 182.12, 63.18],
    ["M6", 6.12, 65.88], ["M6", 14.12, 65.88], ["M6", 22.12, 65.88], ["M6", 30.12, 65.88], ["M6", 38.12, 65.88], ["M6", 46.12, 65.88], ["M6", 54.12, 65.88], ["M6", 62.12, 65.88], ["M6", 70.12, 65.88], ["M6", 78.12, 65.88], ["M6", 86.12, 65.88], ["M6", 94.12, 65.88], ["M6", 102.12, 65.88], ["M6", 110.12, 65.88], ["M6", 118.12, 65.88], ["M6", 126.12, 65.88], ["M6", 134.12, 65.88], ["M6", 142.12, 65.88], ["M6", 150.12, 65.88], ["M6", 158.12, 65.88], ["M6", 166.12, 65.88], ["M6", 174.12, 65.88], ["M6", 182.12, 65.88],
    ["M6", 6.12, 68.58], ["M6", 14.12, 68.58], ["M6", 22.12, 68.58], ["M6", 30.12, 68.58], ["M6", 38.12, 68.58], ["M6", 46.12, 68.58], ["M6", 54.12, 68.58], ["M6", 62.12, 68.58], ["M6", 70.12, 68.58], ["M6", 78.12, 68.58], ["M6", 86.12, 68.58], ["M6", 94.12, 68.58], ["M6", 102.12, 68.58], ["M6", 110.12, 68.58], ["M6", 118.12, 68.58], ["M6", 126.12, 68.58], ["M6", 134.12, 68.58], ["M6", 142.12, 68.58], ["M6", 150.12, 68.58], ["M6", 158.12, 68.58], ["M6", 166.12, 68.58], ["M6", 174.12, 68.58], ["M6", 182.12, 68.58],
    ["M6", 6.12, 71.28], ["M6", 14.12, 71.28], ["M6", 22.12, 71.28], ["M6", 30.12, 71.28], ["M6", 38.12, 71.28], ["M6", 46.12, 71.28], ["M6", 54.12, 71.28], ["M6", 62.12, 71.28], ["M6", 70.12, 71.28], ["M6", 78.12, 71.28], ["M6", 86.12, 71.28], ["M6", 94.12, 71.28], ["M6", 102.12, 71.28], ["M6", 110.12, 71.28], ["M6", 118.12, 71.28], ["M6", 126.12, 71.28], ["M6", 134.12, 71.28], ["M6", 142.12, 71.28], ["M6", 150.12, 71.28], ["M6", 158.12, 71.28], ["M6", 166.12, 71.28], ["M6", 174.12, 71.28], ["M6", 182.12, 71.28],
    ["M6", 6.12, 73.98], ["M6", 14.12, 73.98], ["M6", 22.12, 73.98], ["M6", 30.12, 73.98], ["M6", 38.12, 73.98], ["M6", 46.12, 73.98], ["M6", 54.12, 73.98], ["M6", 62.12, 73.98], ["M6", 70.12, 73.98], ["M6", 78.12, 73.98], ["M6", 86.12, 73.98], ["M6", 94.12, 73.98], ["M6", 102.12, 73.98], ["M6", 110.12, 73.98], ["M6", 118.12, 73.98], ["M6", 126.12, 73.98], ["M6", 134.12, 73.98], ["M6", 142.12, 73.98], ["M6", 150.12, 73.98], ["M6", 158.12, 73.98], ["M6", 166.12, 73.98], ["M6", 174.12, 73.98], ["M6", 182.12, 73.98],
    ["M6", 6.12, 76.68], ["M6", 14.12, 76.68], ["M6", 22.12, 76.68], ["M6", 30.12, 76.68], ["M6", 38.12, 76.68], ["M6", 46.12, 76.68], ["M6", 54.12, 76.68], ["M6", 62.12, 76.68], ["M6", 70.12, 76.68], ["M6", 78.12, 76.68], ["M6", 86.12, 76.68], ["M6", 94.12, 76.68], ["M6", 102.12, 76.68], ["M6", 110.12, 76.68], ["M6", 118.12, 76.68], ["M6", 126.12, 76.68], ["M6", 134.12, 76.68], ["M6", 142.12, 76.68], ["M6", 150.12, 76.68], ["M6", 158.12, 76.68], ["M6", 166.12, 76.68], ["M6", 174.12, 76.68], ["M6", 182.12, 76.68],
    ["M6", 6.12, 79.38], ["M6", 14.12, 79.38], ["M6", 22.12, 79.38], ["M6", 30.12, 79.38], ["M6", 38.12, 79.38], ["M6", 46.12, 79.38], ["M6", 54.12, 79.38], ["M6", 62.12, 79.38], ["M6", 70.12, 79.38], ["M6", 78.12, 79.38], ["M6", 86.12, 79.38], ["M6", 94.12, 79.38], ["M6", 102.12, 79.38], ["M6", 110.12, 79.38], ["M6", 118.12, 79.38], ["M6", 126.12, 79.38], ["M6", 134.12, 79.38], ["M6", 142.12, 79.38], ["M6", 150.12, 79.38], ["M6", 158.12, 79.38], ["M6", 166.12, 79.38], ["M6", 174.12, 79.38], ["M6", 182.12, 79.38],
    ["M6", 6.12, 82.08], ["M6", 14.12, 82.08], ["M6", 22.12, 82.08], ["M6", 30.12, 82.08], ["M6", 38.12, 82.08], ["M6", 46.12, 82.08], ["M6", 54.12, 82.08], ["M6", 62.12, 82.08], ["M6", 70.12, 82.08], ["M6", 78.12, 82.08], ["M6", 86.12, 82.08], ["M6", 94.12, 82.08], ["M6", 102.12, 82.08], ["M6", 110.12, 82.08], ["M6", 118.12, 82.08], ["M6", 126.12, 82.08], ["M6", 134.12, 82.08], ["M6", 142.12, 82.08], ["M6", 150.12, 82.08], ["M6", 158.12, 82.08], ["M6", 166.12, 82.08], ["M6", 174.12, 82.08], ["M6", 182.12, 82.08],
    ["M6", 6.12, 84.78], ["M6", 14.12, 84.78], ["M6", 22.12, 84.78], ["M6", 30.12, 84.78], ["M6", 38.12, 84.78], ["M6", 46.12, 84.78], ["M6", 54.12, 84.78], ["M6", 62.12, 84.78], ["M6", 70.12, 84.78], ["M6", 78.12, 84.78], ["M6", 86.12, 84.78], ["M6", 94.12, 84.78], ["M6", 102.12, 84.78], ["M6", 110.12, 84.78], ["M6", 118.12, 84.78], ["M6", 126.12, 84.78], ["M6", 134.12, 84.78], ["M6", 142.12, 84.78], ["M6", 150.12, 84.78], ["M6", 158.12, 84.78], ["M6", 166.12, 84.78], ["M6", 174.12, 84.78], ["M6", 182.12, 84.78],
    ["M6", 6.12, 87.48], ["M6", 14.12, 87.48], ["M6", 22.12, 87.48], ["M6", 30.12, 87.48], ["M6", 38.12, 87.48], ["M6", 46.12, 87.48], ["M6", 54.12, 87.48], ["M6", 62.12, 87.48], ["M6", 70.12, 87.48], ["M6", 78.12, 87.48], ["M6", 86.12, 87.48], ["M6", 94.12, 87.48], ["M6", 102.12, 87.48], ["M6", 110.12, 87.48], ["M6", 118.12, 87.48], ["M6", 126.12, 87.48], ["M6", 134.12, 87.48], ["M6", 142.12, 87.48], ["M6", 150.12, 87.48], ["M6", 158.12, 87.48], ["M6", 166.12, 87.48], ["M6", 174.12, 87.48], ["M6", 182.12, 87.48],
    ["M6", 6.12, 90.18], ["M6", 14.12, 90.18], ["M6", 22.12, 90.18], ["M6", 30.12, 90.18], ["M6", 38.12, 90.18], ["M6", 46.12, 90.18], ["M6", 54.12, 90.18], ["M6", 62.12, 90.18], ["M6", 70.12, 90.18], ["M6", 78.12, 90.18], ["M6", 86.12, 90.18], ["M6", 94.12, 90.18], ["M6", 102.12, 90.18], ["M6", 110.12, 90.18], ["M6", 118.12, 90.18], ["M6", 126.12, 90.18], ["M6", 134.12, 90.18], ["M6", 142.12, 90.18], ["M6", 150.12, 90.18], ["M6", 158.12, 90.18], ["M6", 166.12, 90.18], ["M6", 174.12, 90.18], ["M6", 182.12, 90.18],
    ["M6", 6.12, 92.88], ["M6", 14.12, 92.88], ["M6", 22.12, 92.88], ["M6", 30.12, 92.88], ["M6", 38.12, 92.88], ["M6", 46.12, 92.88], ["M6", 54.12, 92.88], ["M6", 62.12, 92.88], ["M6", 70.12, 92.88], ["M6", 78.12, 92.88], ["M6", 86.12, 92.88], ["M6", 94.12, 92.88], ["M6", 102.12, 92.88], ["M6", 110.12, 92.88], ["M6", 118.12, 92.88], ["M6", 126.12, 92.88], ["M6", 134.12, 92.88], ["M6", 142.12, 92.88], ["M6", 150.12, 92.88], ["M6", 158.12, 92.88], ["M6", 166.12, 92.88], ["M6", 174.12, 92.88], ["M6", 182.12, 92.88],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/int_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/int_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after placement"

# slice budgets, derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = ["pkt_in_data*", "pkt_in_valid", "pkt_in_sop", "pkt_in_eop", "pkt_in_empty*", "pkt_in_error", "pkt_in_credit", "pkt_in_link"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["pkt_out_data*", "pkt_out_valid", "pkt_out_sop", "pkt_out_sop_segment*", "pkt_out_eop", "pkt_out_eop_byte*", "pkt_out_error", "pkt_out_ready"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["md_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ts_ns*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*", "tx_util*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "rst_core_n", "scan_en", "scan_in*", "pkt_out_link", "reg_rdata*", "reg_ack", "tx_bytes*", "scan_out*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["md_data[0]", "md_data[1]", "md_data[2]", "md_data[3]", "md_data[4]", "md_data[5]", "md_data[6]", "md_data[7]", "md_data[8]", "md_data[9]", "md_data[10]", "md_data[11]", "md_data[12]", "md_data[13]", "md_data[14]", "md_data[15]"]
reason = "metadata bits 15:0 are reserved and ignored by the specification"

[[allow]]
what = "unread_input"
names = ["pkt_in_sop"]
reason = "a packet's first beat is the first beat after reset or after an end of packet, so the slice needs no start flag"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the slice's registers are counters, which any write clears whatever its data"

# RTL freeze: the measured outline, 185.814 x 93.960 um, bounds every later layout
[[goal]]
figure = "die_area_um2"
max = 17459.1
