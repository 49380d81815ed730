# Layout picture at reduced size

import pya

source = pya.PixelBuffer.read_png(png_in)
factor = int(shrink)
small_width = source.width() // factor
small_height = source.height() // factor
picture = pya.PixelBuffer(small_width, small_height)
picture.transparent = False

# Average each block of factor x factor pixels, channel by channel
count = factor * factor
for y in range(small_height):
    for x in range(small_width):
        sums = [0, 0, 0]
        for dy in range(factor):
            for dx in range(factor):
                color = source.pixel(x * factor + dx, y * factor + dy)
                sums[0] += (color >> 16) & 0xff
                sums[1] += (color >> 8) & 0xff
                sums[2] += color & 0xff
        red, green, blue = [(total + count // 2) // count for total in sums]
        picture.set_pixel(x, y, 0xff000000 | (red << 16) | (green << 8) | blue)

picture.write_png(png_out)
print(f"wrote {png_out}: {small_width} x {small_height} from {source.width()} x {source.height()}")
