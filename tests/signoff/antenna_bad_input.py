import pya

# One gate of 0.13 by 0.50 um, its poly joined through a contact to a Metal1 plate of 20 by 20 um,
# so its Metal1 ratio is about 6,000. The kit's layer numbers are those of its antenna deck.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(globals()["topcell"])
layers = {name: layout.layer(number, 0) for name, number in
          {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8}.items()}

def box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(pya.DBox(x0, y0, x1, y1))

box("Activ", 0.0, 0.0, 1.0, 0.5)
box("GatPoly", 0.435, -0.3, 0.565, 1.5)
box("GatPoly", 0.3, 1.0, 0.7, 1.4)
box("Cont", 0.42, 1.11, 0.58, 1.27)
box("Metal1", -10.0, 1.0, 10.0, 21.0)
layout.write(globals()["gds"])
