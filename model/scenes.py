import math
import random
from dataclasses import dataclass

# Depths are in mm, images are lists of lines, and 0 marks an invalid pixel.


@dataclass
class Camera:
    width: int
    height: int
    cx: int
    cy: int
    inv_fx: int = 45965
    inv_fy: int = 45965

    def ray(self, x, y):
        return ((x - self.cx) * self.inv_fx / (1 << 24), (y - self.cy) * self.inv_fy / (1 << 24))


@dataclass
class Ellipsoid:
    x: float        # centre, mm
    y: float
    z: float
    rx: float       # half-axes, mm
    ry: float
    rz: float

    def hit(self, dx, dy):
        """Nearest depth along the ray (dx, dy, 1), or None."""
        a = (dx / self.rx) ** 2 + (dy / self.ry) ** 2 + (1 / self.rz) ** 2
        b = -2 * ((dx * self.x) / self.rx ** 2 + (dy * self.y) / self.ry ** 2 + self.z / self.rz ** 2)
        c = (self.x / self.rx) ** 2 + (self.y / self.ry) ** 2 + (self.z / self.rz) ** 2 - 1
        disc = b * b - 4 * a * c
        if disc < 0:
            return None
        return (-b - math.sqrt(disc)) / (2 * a)


def body_parts(x, y, z, scale=1.0):
    """A standing figure centred at (x, y, z), the head up (smaller y)."""
    def part(px, py, rx, ry, rz):
        return Ellipsoid(x + px * scale, y + py * scale, z, rx * scale, ry * scale, rz * scale)
    return [
        part(0, -700, 110, 130, 110),                                 # head
        part(0, -250, 200, 320, 130),                                 # torso
        part(-300, -280, 60, 260, 60), part(300, -280, 60, 260, 60),  # upper arms
        part(-340, 120, 50, 220, 50), part(340, 120, 50, 220, 50),    # forearms
        part(-110, 450, 80, 420, 90), part(110, 450, 80, 420, 90),    # legs
    ]


def render(camera, objects, wall=None, floor_holes=0.0, seed=0):
    """Depth image of the objects in front of an optional wall at depth wall."""
    rng = random.Random(seed)
    image = []
    for y in range(camera.height):
        line = []
        for x in range(camera.width):
            dx, dy = camera.ray(x, y)
            depth = wall
            for shape in objects:
                hit = shape.hit(dx, dy)
                if hit is not None and hit > 0 and (depth is None or hit < depth):
                    depth = hit
            if depth is None or (floor_holes and rng.random() < floor_holes):
                line.append(0)
            else:
                line.append(max(1, min(32767, int(round(depth)))))
        image.append(line)
    return image


# SCENES
def body_before_wall(camera, distance=2000, wall=4000, offset_x=0, offset_y=0, holes=0.01, seed=0):
    return render(camera, body_parts(offset_x, offset_y, distance), wall, holes, seed)


def far_subject(camera, distance=7000, wall=None, offset_x=0, offset_y=0, holes=0.0, seed=0):
    return render(camera, body_parts(offset_x, offset_y, distance), wall, holes, seed)


def occluded_joint(camera, distance=2500, wall=4000, seed=0):
    """A figure whose right forearm is hidden behind a box held closer to the sensor."""
    box = Ellipsoid(340, 120, distance - 600, 180, 260, 80)
    return render(camera, body_parts(0, 0, distance) + [box], wall, 0.0, seed)


def two_subjects(camera, near=2000, far=7000, wall=None, seed=0):
    """A near figure on the left and a far one on the right, before an optional wall."""
    objects = body_parts(-450, 0, near) + body_parts(900, 0, far, scale=0.9)
    return render(camera, objects, wall, 0.01, seed)


def empty_scene(camera):
    return [[0] * camera.width for _ in range(camera.height)]


def flat(camera, depth):
    return [[depth] * camera.width for _ in range(camera.height)]


def textured(camera, depth, spread, seed=0, holes=0.0):
    """A flat surface at depth with independent per-pixel variation of +-spread mm."""
    rng = random.Random(seed)
    return [[0 if holes and rng.random() < holes else depth + rng.randint(-spread, spread)
             for _ in range(camera.width)] for _ in range(camera.height)]


def noise(camera, low, high, seed=0, holes=0.1):
    """Random depths from low to high, with holes; reaches the reciprocal's saturation below 256 mm."""
    rng = random.Random(seed)
    return [[0 if rng.random() < holes else rng.randint(low, high)
             for _ in range(camera.width)] for _ in range(camera.height)]


def valid_pixels(image):
    return sum(1 for line in image for depth in line if depth)

