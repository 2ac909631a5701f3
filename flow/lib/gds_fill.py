import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
numbers = layers.split()[1::2]
for number in numbers:
    index = layout.find_layer(int(number), 28)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{number}/28 {count}")
